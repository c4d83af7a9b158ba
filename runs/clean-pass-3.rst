make signoff from a clean checkout, third run: release 1.0
==========================================================

One ``make signoff`` on a fresh clone of commit cf6386c, in its own folder
beside the working copy with its own ``build/``, with the sign-off rows
recorded::

  git clone . ../clean-1.0 && cd ../clean-1.0
  make signoff SIGNOFF_FLAGS=--record VRF_ROUTE_THREADS=6

This is the release run of 1.0 (``doc/release.rst``). It built both levels
from the RTL to GDS, signed off each, took the kit update by ECO at both
levels (the top's on the partition's ECO views), signed off both ECOs, wrote
the hand-off folders of both versions and ran the own checks and their
self-tests. The partition's route stages ran on 6 threads instead of the
default 10, the thread count of the trial layout ``treefinal12``; the top's
ran at the defaults (4, and 6 for routing). The lock folder lay beside the
clone, so ``lock`` was compared at every level. It started at 16:16 and
ended 286.8 minutes later with status 1: the sign-off of the partition's ECO
read FAIL on setup, and the top ECO's ``levels`` check failed with it. The
rows that ``--record`` wrote are in ``runs/signoff.csv`` (``wcs_vrf``,
``wcs_top``, ``wcs_vrf-eco``, ``wcs_top-eco``).

Partition ``wcs_vrf``
---------------------

The partition came out identical to the trial layout ``treefinal12``
(``runs/wcs_vrf-clock-tree-1.rst``): the same first route (setup -12.32 ps,
TNS -95.09 ps, hold -8.72 ps before the repair round) and the same final
netlist, byte for byte. Sign-off::

  SIGNOFF PASS wcs_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS   +12.7 ps, u_swap_engine.out_row[2] to u_swap_out.sw_out_data[101]
  hold/func/FF    +1.2 ps, g_channel[0].u_channel.write_data_d[190] to the bank SRAM's wd_in[62]
  port_skew/SS    32.5 ps (at most 45.45), 0 of 3,410 port registers over
  slew/TT clock   56.5 ps (at most 60), 0 of 7,384 register clock pins over
  slew            0 pins over at every corner (worst 313.5 ps at SS)
  IR drop         0.77% VDD, 0.89% VSS (at most 1%)
  routing         0 violations, 0 opens, 0 shorts, nothing above M6

DRC (on 62 of 308 windows, as the command draws them), LVS, equivalence
(7,384 registers and 1,112 macro inputs proved), the register comparison
with the RTL, the bench, gate-level simulation, coverage (100% of 214 lines
and 74 branches), mutants (29 of 30 and 18 of 20), crossings, constraints,
power (61.9 mW) and the outline goal pass.

Top ``wcs_top``
---------------

The top was synthesized, placed, given its clock structure and routed on the
partition's views, then taken through the repair round and routed again (M7's
share of the global route at 0.25, as in every top layout before top route
10). Before the repair round the first route read setup -79.62 ps (TNS
-5,581 ps) and hold -182.48 ps; the round buffered 650 pins over the slew
limit on 92 nets and padded 570 input endpoints with 1,515 delay cells.
Sign-off::

  SIGNOFF OPEN wcs_top (not signed off): 27 passed; open: slack, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS   -34.4 ps, u_vrf0/sw_out_data[52] to u_swap_store.bank[2].macro[0] wd_in[52];
                  19 of 8,974 endpoints miss, 303.1 ps in all
  hold            passes at every corner (+7.6 ps at FF, u_swap_store.bank[3].fill_macro to the store SRAM's ce_in)
  slew            5 / 4 / 4 pins over at SS / TT / FF, worst place27278/A 359.8 ps at SS
  port_skew/SS    14.5 ps (at most 45.45), 0 of 41 port registers over
  slew/TT clock   41.9 ps (at most 60)
  IR drop         0.76% VDD, 0.78% VSS (at most 2%)

Both open items stand under their rows in ``signoff/pending``, so the run
reads OPEN, not FAIL. ``levels`` passes on the partition's PASS. DRC (on 456
of 2,280 windows), LVS, routing (0 violations), equivalence (2,226 registers
and 4,440 macro inputs), the register comparison with the RTL, the bench,
gate-level simulation, coverage (100% of 605 lines and 204 branches),
mutants (30 of 30 and 19 of 20), crossings, constraints and power
(330.4 mW) pass.

The setup misses are the drain data from ``u_vrf0`` and ``u_vrf3`` into the
store across a partition, the cause that top route 10 found
(``runs/wcs_top-route-10.rst``): crossing nets sent round a partition on M2
to M5 by the global route, which the flow of this release still builds.

ECO of the partition (``wcs_vrf-eco``)
--------------------------------------

The kit update (``make kit-update``) and the partition's ECO on the frozen
routed database: 61 banned cells (XOR2x2, XNOR2x2, XNOR2x1 and MAJx2 in R, L
and SL) replaced by AO22 and AO222 gates with 51 new inverters for their
complements; 0.95% of the instances changed (goal at most 5%), no banned cell
left. Sign-off::

  SIGNOFF FAIL wcs_vrf-eco (not signed off): 26 passed; failed: slack; open: clocks, electrical;
  not applicable: antenna, rebuilt, levels, faults, record
  setup/func/SS   -7.4 ps, u_issue.wb_valid_q to g_channel[0].u_channel.write_data_d[100]; 2 endpoints, 8.7 ps in all
  hold            passes at every corner (+2.3 ps at FF)
  slew            5 pins over at SS (worst 332.6 ps at g_channel[3].u_channel.write_data_d[15]/D), none at TT and FF
  slew/TT clock   62.2 ps at u_swap_out.sw_out_data[28] (at most 60), 1 of 7,384 pins over
  IR drop         0.81% VDD, 0.92% VSS

``slack`` fails because no row of ``signoff/pending`` names it: the ECO on
the earlier trial layout ``treefinal9`` had passed setup
(``runs/wcs_vrf-eco-2.rst``). The frozen items (ports, pins, pin order,
outline, clock tree), DRC, LVS, equivalence, the bench, gate-level
simulation, coverage, mutants and IR pass.

ECO of the top (``wcs_top-eco``)
--------------------------------

The top's ECO on its frozen routed database, with the partition's ECO
views and layout: 448 banned cells (XOR2, XNOR2 and MAJx2 in R, L and SL)
replaced by AO22 and AO222 gates, their 888 complements taken from an
inverter already on the net (616), from elsewhere on its buffer tree (131)
or from new inverters (141). On the ECO's own placement estimate with the
updated rules the frozen top read setup -114.0 ps; after the replacement and
the ECO's repair (within its 0.15% buffer budget) -38.8 ps. The ECO then
takes up every signal wire and routes again. 3.83% of the instances changed
(1,353 of 35,311; goal at most 5%), no banned cell left, no macro, partition
or port moved. Sign-off::

  SIGNOFF FAIL wcs_top-eco (not signed off): 27 passed; failed: levels; open: slack, electrical;
  not applicable: antenna, rebuilt, faults, record
  setup/func/SS   -137.1 ps, u_vrf0/sw_out_data[31] to u_swap_store.bank[0].macro[0] wd_in[31];
                  288 of 8,974 endpoints miss, 5,509 ps in all
  hold            passes at every corner (+1.9 ps at FF, issue_reg1[17] into u_vrf3)
  slew            23 / 11 / 9 pins over at SS / TT / FF, worst repeater30408/A 645.2 ps at SS

The worst paths are the drain paths that the frozen top already misses, now
with 10% more wire capacitance; the repair on the placement estimate saw
-38.8 ps, and the routed ECO reads -137.1 ps. Whether the ECO's route sent
them round the partitions again, as the frozen route did, was not measured.
The frozen items (ports, pins, pin order, outline, clock tree), DRC (456 of
2,280 windows), LVS, routing, equivalence of the ECO
netlist against the frozen synthesis, the register comparison with the RTL,
the bench, gate-level simulation, coverage, mutants, crossings, clocks and
IR pass. ``levels`` fails because the partition ECO's report reads FAIL.

Hand-off and own checks
-----------------------

The hand-off folders of both versions were built (``make handoff``,
``make handoff-eco``) and pass their check: 13 and 9 files for the frozen
partition and top, 22 and 18 for the ECO, each present, readable and as its
manifest gives it. The self-tests of every own check passed. The own checks::

  PASS  xcheck
  PASS  scan-shift-vrf          8 chains of 923 flops, 1,082 shift cycles
  PASS  scan-shift-top          37 chains, 1,198 shift cycles
  PASS  scan-inputs-vrf
  PASS  scan-inputs-top
  OPEN  flat-timing, listed in signoff/pending
  PASS  check-targets-vrf       274.05 x 109.62 um, 2.500:1; SLVT 5.9%; utilization 55.9%
  PASS  check-targets-top       290.03 x 754.11 um, 1:2.600; channels 10.81 um; SLVT 7.8%
  PASS  clock-report-vrf        no pin over 100 ps (worst 92.4 ps at a clock gate copy)
  PASS  clock-report-top        no pin over 100 ps (core 81.1 ps, ring 69.8 ps)
  PASS  eco-check               0.95% changed, no banned cell left
  PASS  eco-top-check           3.83% changed, no banned cell left, no macro or port moved
  OPEN  flat-timing-eco, listed in signoff/pending
  PASS  handoff-check
  PASS  handoff-check-eco

Flat timing of the frozen design (``build/flat`` in the clone)::

  slow func   setup -38.0 ps (TNS -378.8 ps), hold +11.4 ps, DR-10 -42.0..+21.1 ps
  slow shift  hold +11.4 ps
  fast func   hold +3.2 ps, DR-10 -20.6..+15.2 ps
  fast shift  hold +3.1 ps

and of the ECO (``build/flat-eco``)::

  slow func   setup -140.4 ps (TNS -6,487.2 ps), hold +11.0 ps, DR-10 -40.6..+21.4 ps
  fast func   hold -3.9 ps on issue_reg1[17] into u_vrf3's u_issue.issue_reg_q[7], DR-10 -22.1..+18.1 ps
  fast shift  hold -5.4 ps, the same path

The own clock reports give the insertion delays: the partition's registers
380.8 ps behind ``clk`` at SS with the late derate (233.3 ps at FF), the
top's partition clock pins 412.8 ps and its store SRAMs 789.9 ps.
