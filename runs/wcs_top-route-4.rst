wcs_top route 4: repair on the routed top, strap pieces, packed context table
============================================================================

Top route 4 is the top built by the flow of commits 8885efd to 0123e44 on the
views of partition route 4, in a work folder of its own::

  make TOP_WORK=build/wcs_top4 finish-top

What changed against top route 3 (``runs/wcs_top-route-1.rst``):

- ``rtl/top/wcs_context_table.sv``: the ``state``, ``wave`` and ``home``
  arrays packed, for the register comparison with the RTL (``rtl``), which
  had failed on the flops that synthesis's memory mapping renamed.
- ``constraints/wcs_top.func.sdc``: no setup check from the scan inputs in
  ``func``, proved by ``make scan-inputs-top`` and ``make scan-inputs-vrf``.
- ``flow/wcs_top/abstract.tcl``: the partition's M6 supply straps written as
  pieces of 10.8 um in its LEF.
- ``flow/top.mk``: the repair round on the routed database and a second
  detailed route in the variant ``final`` (``flow/common/route_repair.tcl``,
  as in the partition), with ``SKIP_BUFFER_REMOVAL``.
- ``flow/wcs_top/clock_retrim.tcl``: the placer's grid built before
  ``insert_buffer``.

The run was not one uninterrupted ``make``. Its clock trim on the global route
first stopped with a floating-point exception inside ``insert_buffer``
(``dpl::Opendp::pointOffMacro``, signal 8) when a partition needed a buffer
more; the fix above was made and the stage run again. A ``git stash`` in
between had renewed the dates of unchanged sources, so the resumed ``make``
started again from the views; it was stopped at the floorplan, the dates of
the work folder were put back in stage order, and the run went on from the
clock trim. The stages before it had been built once, from the same
sources; the placement repair ran a second time from the same input before
the stop. The interrupted rerun overwrote the log of the clock tree stage;
its figures below were read from that log before.

Views and strap pieces
----------------------

Each corner's view came from partition route 4 in a session of its own
(clock tree paths 312.5 to 583.0 ps at SS, 187.3 to 418.4 ps at FF). The LEF
carries each of the 20 VDD and 20 VSS straps as 26 pieces (1,040 in all),
cut at 6.564 um (VDD) and 1.164 um (VSS) plus multiples of 10.8 um in the
partition's x, under the other net's top M7 straps.

Before this run, a copy of top route 3's database whose partition master got
the pieces beside its whole straps (a probe, not a flow result) read
0.62% on VDD and 1.78% on VSS in sign-off's ``ir`` (``--only ir``), against
3.53% and 2.33% with whole straps in top route 2.

Clock tree and global route
---------------------------

From the tree stage's log::

  cts_finish: partition gaps before balancing (ps, slow) u_vrf1/clk -353.4 u_vrf2/clk -197.4 u_vrf3/clk -127.7 u_vrf0/clk -383.5
  cts_finish: partition gaps after balancing (ps, slow) u_vrf1/clk 10.1 u_vrf2/clk 10.8 u_vrf3/clk -8.3 u_vrf0/clk 1.3
  slow: setup WNS -3.1 ps, TNS -4.0 ps, hold WNS -12.3 ps, TNS -17.0 ps
  fast: setup WNS 137.3 ps, TNS 0.0 ps, hold WNS -54.6 ps, TNS -557.3 ps

Global route: overflow 0 on every layer, 1,067,856 um. The clock trim on the
global route::

  clock_retrim: partition gaps on the global route (ps, slow) u_vrf2 -3.1 u_vrf3 -9.9 u_vrf0 16.3 u_vrf1 13.3, buffer step 25.6 ps
  clock_retrim: partition gaps after (ps, slow) u_vrf2 -3.1 u_vrf3 -9.9 u_vrf0 -6.3 u_vrf1 -9.2

Routes and the repair between them
----------------------------------

First detailed route: 0 violations, 32 min at 6 threads. The repair on its
extracted parasitics (``logs/.../final/5_0_route_repair.log``)::

  route_repair before: setup WNS -45.73 ps, TNS -1315.06 ps, hold WNS -43.34 ps
  repair_design: 32 buffers inserted in 77 nets, 31 cells resized
  repair_timing -setup: final WNS +0.273 ps, 0 violating endpoints
  repair_timing -hold: 3 hold buffers; u_swap_ctrl.command_fill_wave[0] left at -13.2 ps against the 10 ps margin (RSZ-0064)
  route_repair: 312 new or resized cells, wires of 33678 nets taken up

Second detailed route, in a fresh session on the repaired global route: 0
violations, 31 min, 1,010,811 um. The flow's final report (one SPEF a corner):
setup -24.4 ps (25 endpoints, TNS -151.0 ps), hold 6 endpoints, 62 pins over
the slew limit.

The same repair round was first tried on top route 3's routed database
(work folder ``build/wcs_top``, variant ``final``), before the other changes:
the flow's final report went from setup -108.4 ps (328 endpoints), 213 hold
endpoints and 166 slew pins to -80.9 ps (97), 16 and 65, and the router's 2
M6 shorts at ``u_vrf2`` to 0. That work folder's base stages were afterwards
rebuilt by a stray ``make`` on the changed sources and no longer match it.

Sign-off
--------

A copy of ``signoff/wcs_top.toml`` with the paths of ``build/wcs_top4``
(the top's configuration as of commit 0123e44)::

  signoff run build/wcs_top4/wcs_top.toml -j 6 --record
  SIGNOFF FAIL wcs_top (not signed off): 23 passed; failed: rtl, crossings, levels;
  open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, design, bench, coverage (100% of 605 lines and 204 branches),
mutants (30 of 30, 19 of 20), gatesim, size, equiv, structure, placement,
macros, grid, routing (0 violations), power (327.6 mW at TT on the
workload), IR drop (0.52% VDD at ``place23116``, 1.22% VSS at
``place23189``, against 2.0%), DRC (on 456 of the die's 2,280 windows, as the
command chooses), LVS, corners, parasitics, sdc, constrained, exceptions,
goals. Open, under rows of ``signoff/pending``::

  fail setup/func/SS: -0.024384 ns, u_vrf2/sw_out_data[110] to u_swap_store.bank[3].macro[0].u_sram.u_macro/wd_in[110]; 25 of 8815 endpoints miss
  fail hold/func/FF: -0.012439 ns, swap_cmd_drain_wave[1] to u_swap_ctrl.command_drain_wave[1]$_DFF_P_/D; 8 of 8848 endpoints miss
  fail slew/func/SS: 62 pins over; worst _19265_/A2 0.3847 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.048657 ns (at most 0.04545), u_swap_ctrl.command_drain_wave[3]$_DFF_P_/CLK at 0.8944, mean 0.8458; 15 of 41 port registers over
  fail slew/func/TT: 78.903 ps (at most 60), u_swap_store.bank[3].address[0][9]$_DFF_P_/CLK; 1 of 2226 pins over

Failed, each for a reason mended after the run:

- ``rtl``: every compared item passed (ports, outputs, registers, clocks,
  resets, macros; 6 of 14,319 compare points rest on random cycles), and the
  only failure was the pending row ``wcs_top:rtl`` with nothing under it.
  The row is removed.
- ``crossings``: 32 crossings from the scan inputs (asynchronous, since the
  SDC takes their setup check off in ``func``) to the partitions' scan
  inputs had no entry. A ``[[crossing]]`` of scheme ``static`` with the
  reason is added to ``signoff/wcs_top.toml``.
- ``levels``: the partition's report predated the RTL change
  (``changed since: rtl/top/wcs_context_table.sv``). The partition's run was
  made again on the same database.

Flow report against sign-off: setup -24.4 ps in both; the flow's report
counts 6 hold endpoints and sign-off 8 at FF, worst -12.4 ps.

Own checks on this top (``CHECK_TOP_RESULTS``, ``FLAT_TOP_RESULTS`` and
``SCAN_TOP_NETLIST`` pointed at ``build/wcs_top4``):

- ``make scan-inputs-top``: 37 scan inputs reach 5 SI pins of scan flops on
  ``scan_en`` and 32 partition scan inputs, and nothing else.
- ``make check-targets-top``: pass; SLVT 11.0% of 27,156 logic cells,
  290.03 x 754.11 um (1:2.600), channels 10.81 um, pins 3,088 east M4, 1,164
  west M4, 134 north M7.
- ``make scan-shift-top``: 37 of 37 chains pass (1,198 shift cycles).
- ``make clock-report-top``: fails, 36 core tree pins over the 100 ps
  clock-path limit at SS (worst 195.2 ps at
  ``clkbuf_leaf_4_fill[0].u_fill_engine.data_clk/A``) and 1 ring tree pin
  (114.7 ps); core registers 850.0 to 987.3 ps from ``clk`` at SS (skew
  137.3 ps), partition pins 415.4 to 444.3 ps.
- ``make flat-timing``::

    slow func  setup_wns -279.8 setup_tns -23454.0 hold_wns -37.7 hold_tns -105.7 port_offset -82.2 +90.7
    slow shift setup_wns 4480.1 setup_tns    0.0   hold_wns -53.1 hold_tns -344.0 port_offset -82.2 +90.7
    fast func                                     hold_wns -32.7 hold_tns -1140.1 port_offset -80.1 +89.1
    fast shift                                    hold_wns -50.2 hold_tns -5365.6 port_offset -80.1 +89.1

  The worst setup paths run from the top's fill engine of SIMD 3 into
  ``u_vrf3``'s swap-in entries (-279.8 ps, ``fill[3].u_fill_engine.sw_in_data[52]``
  to ``u_swap_in.g_entry[3].row[52]``), whose clocks arrive early inside the
  partition; the worst hold paths are the north swap command inputs into the
  top's command registers (-37.7 ps). With the scan inputs' setup check off,
  the ``scan_in`` paths of the first pass (-266.0 ps) are gone from the list.

After the mends (the crossing entry, the ``rtl`` row removed, and the
partition's run made again on the same database, which read OPEN with 25
checks passed and the same figures), the three checks were run again on the
same layout::

  signoff run build/wcs_top4/wcs_top.toml --only levels,crossings,rtl -j 3 --out build/signoff/wcs_top.recheck
  PASS  crossings    9 of 9 items passed
  PASS  rtl          7 of 7 items passed
  OPEN  levels       0 of 1 items passed (build/signoff/wcs_vrf/report.json says OPEN)

So with the configuration as committed, top route 4 stands at 26 checks
passed and slack, clocks, electrical and levels open, which is what the
pending list now holds; a whole run with that configuration was not made.
