wcs_top route 13: the packed swap store, laid out again
=======================================================

Top route 13 is the layout of the top after commit 731cf3a, which packs the
swap store's row counts and macro addresses so that sign-off's register
comparison with the RTL pairs them rightly (``runs/wcs_top-route-12.rst``).
Commit eb4e7ad only rewrites one expression for Icarus, and its synthesis
differs from this run's only in source-line attributes (``diff`` with those
lines removed is empty). The flow is that of commit 2287cef: the partition
of release 1.2 and its views, the top from synthesis at 4 threads and 8 for
routing, with the threshold swaps on the second route. It ran in
``build/wcs_top`` from 04:38 to 07:44 on 2026-12-29.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 17,466 cells
   * - global route
     - overflow 0, worst setup slack +1.0 ps on the placement estimate
   * - first detailed route (60 min)
     - 0 violations
   * - repair round on the extracted first route
     - before: setup -66.91 ps, TNS -2,983 ps, hold -36.45 ps; 1,232 new or
       resized cells
   * - second detailed route (63 min)
     - 0 violations

The threshold swaps on the second route::

  route_vt before: setup WNS -0.21 ps, TNS -0.21 ps, hold WNS 9.33 ps
  route_vt data swaps: setup WNS 10.42 ps, TNS 0.00 ps, hold WNS 9.33 ps
  route_vt: place27970 kept as BUFx5_ASAP7_75t_L (slew at place27969/A still over: 1, hold 215.06 ps)
  route_vt: slew pin _21919_/B1 (320.1277 ps), driver slew_drive36818 has no faster cell than BUFx12f_ASAP7_75t_SL
  route_vt: 3 pins over the slew limit, 1 drivers made faster
  route_vt: 1 partition pins under 12 ps of hold at the fast corner
  route_vt: 6 cells swapped, every wire kept (0 nets without wires before and after)

Sign-off of the constraints alone (``signoff run signoff/wcs_top.toml --only
timing -j 4``, ``build/signoff/top13-timing``)::

  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst place27969/A 0.3332 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst place27969/A 0.3332 ns (at most 0.32)
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed

Setup +10.4 ps at SS (into store bank 3), hold +9.3 ps at FF. The pin over
the limit is the input of a repair buffer whose driver, a BUFx5 in LVT,
was still over the limit in SLVT, so the step kept it; the fix is a larger
driver or a repeater, which the step cannot give without new wires. Flat timing (``make flat-timing``) passes: slow ``func`` setup
+8.7 ps (drain crossbar), hold +11.4 ps; fast ``func`` and ``shift`` hold
+3.2 ps, where route 12 read -3.7 ps; DR-10 offsets -23.9 to +18.7 ps at FF.

ECO margin and whole sign-off
----------------------------

A trial of the kit-update ECO's first stages on this route
(in scratch folders outside ``build/``, not kept) showed where the ECO loses
setup. After the replacement 464 endpoints failed (-75.6 ps, TNS
-3,945 ps), and against the frozen route the drain data into the store SRAMs
had lost 36 ps at the median and 58 ps at worst, the swap controller's
registers 63 and 93 ps (command decode through the replaced comparators).
The first repair then spent 328 threshold swaps and still missed by 33 ps,
at 1,673 changed instances (4.65%), which left too little of the 5% for the
ECO's second round.

Commit ec68e9b lets the threshold-swap step keep margin on those paths, 50
and 90 ps over the SDC's uncertainty (``TOP_VT_ECO_MARGIN``). It was run on
this route's second route (``5_2_route_round.odb``), followed by the
recipe's fill, report and GDS steps, in ``build/wcs_top`` at 16:07 to 16:28
on 2026-12-29. The second route itself was not run again, since its inputs
are unchanged::

  route_vt data swaps: setup WNS 10.42 ps, TNS 0.00 ps, hold WNS 9.33 ps
  route_vt: 8 clock pins of u_swap_store.bank*.macro*.u_sram.u_macro at 50 ps of extra setup margin
  route_vt: 588 clock pins of u_swap_ctrl.* at 90 ps of extra setup margin
  [INFO RSZ-0051] Resized 422 instances: 0 up, 0 up match, 0 down, 422 VT
  route_vt ECO margin swaps: setup WNS 25.07 ps, TNS 0.00 ps, hold WNS 9.33 ps
  route_vt: 428 cells swapped, every wire kept (0 nets without wires before and after)

On the same trial the ECO's replacement then left TNS at -405 ps, and a
first repair over every failing endpoint met setup (+1.9 ps) with 22 resized
cells, at 1,363 changed instances (3.79%). The logic cells are 9.8% SLVT.

Whole sign-off (``signoff run signoff/wcs_top.toml -j 6 --record``,
``build/signoff/wcs_top``), started at 16:28 and ended at 18:26 (DRC 118 min)::

  PASS  equiv        6 of 6 items passed, 138 s
  OPEN  electrical   11 of 13 items passed, 586 s
          fail slew/func/SS: 1 pins over; worst place27969/A 0.3332 ns (at most 0.32) [open: ...]
          fail slew/shift/SS: 1 pins over; worst place27969/A 0.3332 ns (at most 0.32) [open: ...]
  PASS  slack        42 of 42 items passed, 588 s
  PASS  lvs          7 of 7 items passed, 1456 s
  PASS  rtl          7 of 7 items passed, 1476 s
  FAIL  clocks       14 of 16 items passed, 2102 s
          fail slew/func/TT: 90.209 ps (at most 60), u_reset_ctrl.u_ring_reset_sync.stage1$_DFF_PN0_/CLK; 2 of 2458 pins over
          fail slew/shift/TT: 90.209 ps (at most 60), u_reset_ctrl.u_ring_reset_sync.stage1$_DFF_PN0_/CLK; 2 of 2458 pins over
  PASS  drc          3 of 3 items passed, 7084 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail wcs_vrf: build/signoff/wcs_vrf/report.json says OPEN, but changed since: rtl/top/wcs_swap_store.sv
  SIGNOFF FAIL wcs_top (not signed off): 26 passed; failed: clocks, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +24.4 ps at SS (``wb_data[228]`` into ``u_vrf0``), hold +9.3 ps at FF,
in both modes; DRC ran on 456 of 2,280 windows. The register comparison
with the RTL (``rtl``), which failed on route 12, passes. Three items fail:

- ``electrical``: the slew pin above, open under its row.
- ``clocks``: the two flops of the ring reset synchronizer read 90.2 ps at
  TT against the 60 ps limit on register clock pins (95.3 ps at SS). The
  tree builder put them on a leaf with four other flops, 77 um from its
  BUFx12, and the 20.7 fF of wire takes the edge from 26 to 95 ps. The
  only-timing run above leaves ``clocks`` out, so this was not seen before.
  The frozen top's repair round now moves a register whose clock pin reads
  over 72 ps at SS to within 10 um of its leaf driver (``TOP_CLOCK_SINK_SLEW``,
  as the partition's ECO does), and so does the top's ECO; route 13 predates
  it, and the row ``wcs_top:clocks:slew*`` in ``signoff/pending`` holds it.
- ``levels``: the partition's sign-off report was older than the top's RTL
  change, and it reads OPEN (``electrical:port_buffers``) in any case.

``runs/signoff.csv`` holds this run's figures for ``wcs_top``.

Own checks of the frozen top, each passing: ``make check-targets-top``
(SLVT 9.8% of logic cells, outline 1:2.600, channels 10.81 um),
``make scan-inputs-top`` (37 scan inputs), ``make clock-report-top``
(core tree 85.7 ps at worst, none over 100 ps), ``make scan-shift-top``
(37 chains, 1,198 shift cycles), ``make flat-timing`` (slow ``func`` setup
+12.7 ps, hold +11.4 ps; fast hold +3.2 ps in ``func`` and ``shift``; DR-10
-44.2 to +19.8 ps at SS, -23.9 to +18.7 ps at FF), ``make handoff
handoff-check`` (9 of 9 files).
