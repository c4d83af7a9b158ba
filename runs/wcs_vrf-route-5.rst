wcs_vrf route 5: the partition laid out again with its scan_en port buffer
=========================================================================

Partition route 5 is the first layout of the partition since release 1.2.
It takes two changes into the layout: the ``scan_en`` case analysis is
lifted at global placement as well (commit a29073a), so that the port gets
its buffer and sign-off's port-buffer check can pass, and the clock tree's
taps span at most 40 um (commit ba45b8c), so that the ECO's 10% more wire
capacitance leaves the tree under the 100 ps clock-path slew limit. Its RTL
is that of release 1.2. It ran with ``make VRF_VARIANT=base finish-vrf`` in
``build/wcs_vrf`` from 01:11 to 03:23 on 2026-12-30 (8 threads to the
tree, 6 for routing), and the repair round, second route, fill and GDS
(variant ``final``) ran again from 03:27 to 04:06 with the flow of commit
7dc1534.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - ``scan_en`` drives one port buffer
   * - clock tree
     - 806 gate copies, 49 leaf buffers, 8 SRAM buffers, 84 taps (72 at
       60 um on release 1.2's placement), trunk of depth 7 with 127 buffers
   * - global route (35 min)
     - overflow 0; 6 setup buffers and 24 hold buffers
   * - first detailed route (36 min)
     - 13,762 violations at the first pass, 0 at the eighth
   * - repair round on the extracted first route
     - before: setup +6.32 ps, hold -11.41 ps; see below
   * - second detailed route (33 min)
     - 0 violations at the sixth pass, 509,258 um of wire, 352,882 vias
   * - final report
     - setup +11.39 ps, TNS 0, no pin over the slew limit (worst 310.6 ps)

The round's first run (flow of commit ba45b8c) put one BUFx4f beside the
driver of each of two long nets and no repeater; after the second route
seven AO22 inputs of those nets, 140 um from their BUFx4f, read 330.5 to
367.5 ps against the 320 ps limit (final report). Commit 7dc1534 gives such
nets a repeater halfway beyond 80 um, and buffers nets over 120 um with a
pin over 200 ps on the extracted first route. The round was run again on the
same first route::

  slew_extracted: 141 pins over the limit on 34 nets, as extracted
  slew_extracted: 32 more nets over 120 um with a pin over 200 ps
  slew_extracted: 20 more nets driven by a hold cell over 40 um
  slew_extracted: 136 buffers (... 44 of them halfway) on 85 nets
  hold_pad: 217 delay cells in front of 216 endpoints, 0 of 219 endpoints still miss hold
  route_repair: 725 new or resized cells, wires of 27102 nets taken up

The first run's folders are kept outside ``build/`` and were not signed
off.

Sign-off and own checks
-----------------------

``signoff run signoff/wcs_vrf.toml -j 6 --record`` from 04:27 to 05:02 on
2026-12-30 (a first start was stopped when its ``electrical`` check found
the pending row for the port buffer with nothing under it, and the row was
removed)::

  SIGNOFF PASS wcs_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* setup +9.2 ps at SS (``u_swap_out.sw_out_data[178]`` to its output),
  hold +2.1 ps at FF (``g_channel[3]`` write data into its low SRAM),
  +7.2 ps at TT, +10.6 ps at SS; shift hold the same, shift setup over 2 ns;
* no pin over the slew limit (worst 310.6 ps at SS), ``port_buffers``
  passes: no port meets logic without a buffer;
* port registers within 40.6 ps of the mean arrival at SS (limit
  45.45 ps), register clock pins 54.8 ps at TT (limit 60 ps);
* static IR drop 0.73% (VDD) and 0.82% (VSS); DRC on 62 of 308 windows,
  LVS, equivalence, ``rtl``, bench, coverage and mutants (survivors 12, 97
  and 107, as before) pass.

Own checks on this layout, all passing: ``make clock-report-vrf`` (worst
tree pin 68.5 ps at SS and 49.4 ps at FF, a register clock pin, in both
modes; insertion 363.3 ps mean at SS with the late derate, register skew
70.5 ps; release 1.2's partition read 99.4 ps at two clock gate copies),
``make check-targets-vrf`` (26,799 logic cells, SLVT 5.9%, utilization
55.4%), ``make scan-inputs-vrf`` and ``make scan-shift-vrf`` (8 chains of
923 flops). Flat timing needs the top and was not run on this partition.

Second build
------------

The build folder of the first build was lost with its machine, so the
partition was built again from the committed files (commit 34023d0, whose
flow is that of 7dc1534) with ``make VRF_VARIANT=base finish-vrf`` in a new
``build/wcs_vrf``, from 18:44 to 21:07 on 2026-12-30 (143 minutes), at the
same thread counts (8 to the tree, 6 for routing). Every figure above came
out the same: 84 taps and a trunk of depth 7 with 127 buffers, 6 setup and
24 hold buffers at global route (33 min), 13,762 violations at the first
pass of the first route, the same repair round (136 and 6 slew buffers, 217
hold pads, 725 new or resized cells), 352,882 vias after the second route,
and setup +11.39 ps with TNS 0 in the final report.

``signoff run signoff/wcs_vrf.toml -j 6 --record`` on the second build, from
21:09 to 21:43::

  SIGNOFF PASS wcs_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same 16 figures to ``runs/signoff.csv`` (setup 0.009219 ns,
hold 0.002072 ns, 36,337 timed endpoints, 509,260 um of wire), which left
the file unchanged. ``make clock-report-vrf``, ``make check-targets-vrf``,
``make scan-inputs-vrf`` and ``make scan-shift-vrf`` pass on it again (worst
tree pin 68.5 ps at SS and 49.4 ps at FF; 26,799 logic cells, SLVT 5.9%,
utilization 55.4%; 8 chains over 1,082 shift cycles).
