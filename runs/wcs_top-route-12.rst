wcs_top route 12: the mended context table, laid out and signed off
===================================================================

Top route 12 is the first layout of the top after the context table changes
of commits d816b59 and e336886 (layouts kept per context, MAP_ENTRY writes
refused for 4,095 cycles after a swap's end). The partition is release 1.2's,
rebuilt byte for byte, and its timing views were written from it as before.
The top ran the committed flow of commit db356a5 from synthesis, at its
threads of that commit (4, and 6 for routing), in ``build/wcs_top``, from
22:42 on 2026-12-28. Its second route had ended when that run was stopped;
the last stages (fill, final report, GDS) ran on 2026-12-29 with the
threshold-swap step described below.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 17,807 cells (87,729 um2)
   * - global route
     - overflow 0, worst setup slack +0.4 ps on the placement estimate
   * - first detailed route (76 min)
     - 0 violations
   * - repair round on the extracted first route
     - before: setup -48.12 ps, TNS -3,171 ps, hold -113.29 ps; 976 new or
       resized cells
   * - second detailed route (83 min)
     - 0 violations
   * - final report, before the swaps
     - setup -6.94 ps (4 drain endpoints into store bank 0, TNS -12.9 ps),
       one pin at 320.02 ps against the 320 ps slew limit

Sign-off of the constraints alone on that database (``signoff run
signoff/wcs_top.toml --only timing``, ``build/signoff/top-timing0``) read
the same::

  FAIL  electrical   fail slew/func/SS: 1 pins over; worst place26605/A 0.32 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.006942 ns (at least 0), u_vrf3/sw_out_data[32] to
                     u_swap_store.bank[0].macro[0].u_sram.u_macro/wd_in[32]; 4 of 9433 endpoints miss

Threshold swaps on the second route
-----------------------------------

The top's ECO already ends with a step that swaps cells to another threshold
voltage of the same footprint on the finished route
(``flow/common/route_vt.tcl``), so no wire changes. The frozen top now takes
the same step after its second route (``flow/top.mk``), and the step also
gives the driver of a data pin over the slew limit a faster threshold
voltage::

  route_vt before: setup WNS -6.94 ps, TNS -12.91 ps, hold WNS 4.48 ps
  route_vt data swaps: setup WNS 8.86 ps, TNS 0.00 ps, hold WNS 4.48 ps
  route_vt: _17077_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L, slew at place26605/A 320.0204 ps now within the limit
  route_vt: 7 cells swapped, every wire kept (0 nets without wires before and after)

Sign-off and own checks
-----------------------

The whole sign-off of this database (``signoff run signoff/wcs_top.toml -j 6
--record``) and the own checks of the frozen top:

::

  SIGNOFF FAIL wcs_top (not signed off): 27 passed; failed: rtl, levels
  setup_slack_ns=0.008862 hold_slack_ns=0.004499 power_mw=331.52 timed_endpoints=25373
  PASS  drc          3 of 3 items passed, 6038 s
          note: the deck ran on 456 of the die's 2280 windows; --seed draws others
  FAIL  levels       fail wcs_vrf: build/signoff/wcs_vrf/report.json says OPEN, but changed since:
                     rtl/top/wcs_swap_store.sv

Setup +8.9 ps at SS (the drain data into the store), hold +4.5 ps at FF
(``wb_data[877]`` into ``u_vrf3``) in both modes, shift setup +3.67 ns at
SS, no pin over the slew limit; LVS, equivalence with the synthesized
netlist, gate simulation, bench, coverage, mutants, IR drop and the port
budgets pass. ``levels`` failed because the partition's last sign-off reads
OPEN (its ``scan_en`` port buffer) and because commit 731cf3a changed a top
RTL file during the run. The rows of ``runs/signoff.csv`` for ``wcs_top`` are
this run's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report-top``
     - pass at SS and FF in both modes: core tree 90.7 ps worst (``clk_trunk_1/A``, SS), ring tree 70.3 ps
   * - ``make check-targets-top``
     - pass: 35,743 logic cells, SLVT 7.8%, 290.03 x 754.11 um, channels 10.81 um
   * - ``make scan-shift-top``, ``make scan-inputs-top``
     - pass: 37 chains, 1,198 shift cycles
   * - ``make handoff``, ``make handoff-check``
     - pass, the frozen top's hand-off SDC written from the shift file that holds the scan flops' SE pins
   * - ``make flat-timing``
     - fail: slow ``func`` setup +5.3 ps (drain crossbar), hold +11.4 ps;
       fast ``func`` and ``shift`` hold -3.7 ps (TNS -9.3 ps) on
       ``wb_data[877]`` into ``u_vrf3/u_issue.write_data[109]``, and on
       ``wb_data[90]``, ``[858]``, ``[111]`` and ``[112]`` into ``u_vrf0`` and
       ``u_vrf3``; DR-10 offsets -22.2 to +16.3 ps at FF

Two misses decide the next layout.

Register comparison with the RTL. ``rtl`` failed on the swap store::

  fail registers: 27 of 2471 registers' next states differ from the RTL: u_swap_store.drain_row[1][0], ...
  fail macros: 20 of 4440 macro inputs differ from the RTL: u_swap_store.bank[3].macro[1].u_sram.u_macro/addr_in[0], ...

The store's row counts (``logic [6:0] drain_row [4]``) and macro addresses
(``logic [7:0] address [2]``) were unpacked arrays, and synthesis named
their bits after pairs of elements: the netlist's ``drain_row[1][0]`` was bit
0 of row count 2, and ``address[0][8]`` bit 0 of macro 1's address. The
comparison paired them with the RTL's registers of the same names. A new
synthesis of the same RTL gave the same netlist byte for byte, so the
layout was not older than the RTL. Commit 731cf3a packs both arrays, as the
context table's had been packed for the same reason. On its synthesis the
check passes on the placed netlist (``build/signoff/rtlcheck``, a
configuration pointed at ``3_1_place_gp_skip_io.odb``)::

  PASS  rtl          7 of 7 items passed, 181 s

and the bench, coverage and mutants are unchanged (16/16, 100%, 30/30 and
19/20, ``build/signoff/tb-top4``).

Hold into the partitions in flat timing. Sign-off reads +4.5 ps at FF on the
worst west input through the partition's view, flat timing -3.7 ps on the
same path. The swap step now also takes each path into a partition pin under
12 ps of hold at FF (by the view) to slower cells, from the pin back, while
each cell's paths keep the 8 ps setup margin and no pin goes over the slew
limit. Tried on a copy of this route (variant ``vttest``), it raised 25 pins
to 12 ps with 33 cells, mostly the BUFx4f in front of each partition pin::

  route_vt: hold_pad_drive37140 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_R, hold at u_vrf3/wb_data[109] 4.48 -> 8.49 ps, setup 176.35 ps
  route_vt: place30261 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R, hold at u_vrf3/wb_data[109] 8.49 -> 10.19 ps, setup 169.93 ps
  route_vt: input1062 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at u_vrf3/wb_data[109] 10.19 -> 12.10 ps, setup 162.60 ps
  route_vt: 33 cells on hold paths into the partitions made slower
  route_vt: 40 cells swapped, every wire kept (0 nets without wires before and after)

Flat timing was not run on that copy, which was not taken to a final
netlist and SPEF.

Kit-update ECO on this top
--------------------------

The mended RTL's counters and comparators leave 581 banned cells in the top,
against 448 on release 1.2's. The ECO's replacement gave each an AND-OR gate
and, for each complement that no nearby inverter gave, a new inverter: 965
new cells, 1,546 changed instances (4.32% of 35,755). With the first repair
round the count was 1,900 (5.31%), over the 5% limit, and ``make
eco-top-final`` stopped at its check::

  eco_check: 990 added, 581 removed, 329 resized, 0 moved only
  eco_check: 1900 changed, 5.31% of the frozen instances (limit 5%)

An XOR2 or XNOR2 whose inputs both lack a complement now takes a gate of
its two inputs and a positive OR-AND or AND-OR gate (``A ^ B = (A | B) &
~(A & B)``, ``A ~^ B = (A & B) | ~(A | B)``), two new cells in place of
three (``eco/eco_top_replace.tcl``). On the same database (variant
``ecotry``)::

  eco replace: 581 banned cells replaced by 581 gates, 153 of them with a gate of their inputs, 846 complements taken:
    593 from an inverter on the net, 165 from elsewhere on its buffer tree, 88 from new inverters
  eco_check: 1403 changed, 3.92% of the frozen instances (limit 5%)

and after the first repair round (setup -59.2 to -3.1 ps, 355 of its 372
resized cells threshold swaps)::

  eco_check: 1757 changed, 4.91% of the frozen instances (limit 5%)

That leaves 30 changes for the repair round on the routed ECO and its last
swaps, where release 1.2's ECO used about 380. The top ECO was not run
further on this route.

Not run on this route: the top ECO to GDS, its sign-off, flat timing and
clock report of the ECO, the ECO hand-off.
