wcs_top ECO 7: the kit update on top route 15, complements chosen by timing
===========================================================================

The kit-update ECO of the current top: top route 15 (``runs/wcs_top-route-15.rst``)
on partition ECO 4's views, as ``make eco-top-final`` at 8 threads, all on
2026-12-31 and 2027-01-01. Each trial ran in a build folder of its own,
from a copy of the same read stage (``1_eco_read.odb``); the thread count
and the frozen database are the same in all of them.

Where the first pass lost its margin
------------------------------------

The first ECO of route 15 (flow of commit ec6b7ba) routed its first pass
with setup at -44.3 ps (TNS -2,562.9 ps) in the flow's report, where the
frozen top's own report reads +42.8 ps. All 144 endpoints that failed ran
through one new gate, ``eco_gate_208``. Read with a probe script (the
frozen and the ECO's first route, each with its flow SPEF, SS, ``func``):

* frozen: ``command_drain_wave[2]`` -> ``place29905`` (BUFx6f, 27 loads) ->
  ``_24998_/B`` (XNOR2x2) at 878 ps, its output at 957 ps; the path to
  ``entry_wave[63]`` had +107.5 ps;
* ECO: the replacement had taken the complement of the same bit from
  ``_25729_``, an INVx1 at the end of that branch, which then drove 25
  loads (17 of them new AO22 gates) with a 204 ps edge; its output arrived
  at 1,033 ps, and ``eco_gate_208``'s at 1,125 ps, 168 ps later than the
  XNOR2's.

The repair after the replacement sees new nets by the placement estimate and
read +5.1 ps there, so the miss first showed on the route. The repair round
on that route then went over the change budget (5.75%); 450 of its 627 cells
were hold pads, a delay cell and a partition pin's drive on each of 225
input paths under the round's 15 ps pad margin, paths that the frozen top's
own round had padded to 15 ps and its second route had left between +9.6
and +15 ps.

Two mends follow (``eco/eco_top_replace.tcl``, ``eco/eco.mk``): the
replacement reads the frozen top's timing with the updated rules before its
first change and chooses each complement by it, and the ECO's round pads
input paths to 10 ps, its own hold margin, instead of the frozen round's
15 ps.

Trials
------

Replacement alone, counted on the read stage (new cells, of a budget of
1,729 changed instances, 5% of 34,582; the 556 banned cells removed count
too):

.. list-table::
   :header-rows: 1

   * - rule
     - new cells
   * - any complement within 20 um (route 15's first ECO)
     - 774
   * - in time (slack less 60 ps, at least 25 ps), 4 new loads, INVx1 at the cell (7a)
     - 855
   * - two gates under 200 ps of slack, 4 new loads
     - 1,059
   * - two gates under 150 ps, 4 new loads
     - 1,035
   * - two gates under 120 ps, 4 new loads
     - 978
   * - two gates under 120 ps, 8 new loads (7b)
     - 958
   * - two gates under 100 ps, 4 / 8 new loads
     - 932 / 908
   * - as 7b, own inverter an INVx3 beside the branch's buffer (7c)
     - 958
   * - as 7c, 12 ps over the driver's strength for each new load (7d, 7e)
     - 978

7a (21:59 to 22:43): first route setup -33.9 ps, TNS -815.7 ps; the worst
path now ran through ``eco_inverter_58``, an INVx1 of the replacement at the
banned cell, fed by the end of a 32-load branch with a 213 ps edge: 110 ps.
Its round, still with the 15 ps pad margin, added 600 cells (450 of them
hold pads): 2,020 changed, 5.84%, stopped.

7b (22:53 to 00:26), two gates under 120 ps, pad margin 10 ps: 1,535
changed (4.44%) after the first pass; first route setup -38.6 ps (TNS
-764.6 ps), through ``eco_inverter_23``, again an INVx1 at the cell at the
end of a 39-load branch (216 ps edge, 125 ps). The round added 192 cells (57
slew buffers on 27 nets, 21 pads with 21 partition pin drives, 77 resized,
6 hold buffers): 1,722 (4.98%). Second route setup -3.8 ps, threshold
swaps on 9 cells: +12.3 ps, hold +9.5 ps at FF in the flow's report; GDS
written. ``make eco-top-check`` on it: 1,731 changed, **5.01%**, FAIL.

7c (23:48 to 00:31), own inverters beside the branch's buffer: first route
setup -21.2 ps (TNS -152.5 ps), now through an existing INVx1, ``_24748_``,
which took 8 new loads (10 in all, 18 fF) and 132 ps. The round added 206
cells, 98 of them slew buffers on 34 nets: 1,740 (5.03%), stopped.

7d and 7e (from 00:37, side by side at 8 threads each), 7c with each new
load counted against the complement's time; 7d with the round's slew step
at 272 ps as in the frozen flow, 7e at 300 ps. Both built the same first
pass: 1,554 changed (4.49%), and on the first route setup **+5.9 ps**, TNS
0, in the flow's report. The rounds differ only in the slew step:

* 7d: 63 slew buffers on 26 nets, 173 new or resized cells in all, 1,727
  changed (4.99%) before the threshold swaps; stopped at 01:29 in its
  second route, since the swaps that follow would take it over the 5%;
* 7e: 1 slew buffer, 111 new or resized cells in all (among them 6 hold
  buffers and 15 pads with 15 partition pin drives), 1,665 changed (4.81%).

Top ECO 7 (trial 7e)
--------------------

7e is the committed flow (commit 840988e); its folder became
``build/eco/wcs_top`` once its GDS was written at 02:08. On the second route
setup read -4.4 ps (TNS -5.1 ps); the threshold swaps took 5 cells to SLVT
and gave +8.9 ps, hold +10.1 ps at FF, no pin over the slew limit, every
wire kept. The flow's final report: setup +8.94 ps, TNS 0.

``make eco-top-check``::

  eco_check: 34582 instances frozen without fill, decap and taps, 35111 after
  eco_check: 1085 added, 556 removed, 29 resized, 0 moved only
  eco_check: 1670 changed, 4.83% of the frozen instances (limit 5%)
  eco_check: no banned cell, changes within the limit
  count_changes: 4386 ports, 0 changed
  count_changes: within the limit, no macro or port moved

``make clock-report-top-eco`` (flow SPEF, updated rules) passes in ``func``
and ``shift`` at SS, TT and FF::

  core_clk worst slew 88.9 / 83.5 / 81.8 ps at clk_trunk_0_0_0/A, 0 pins over
  ring_clk worst slew 58.4 / 55.2 / 54.3 ps at ring_spine_2/A, 0 pins over

``make flat-timing-eco`` passes: slow ``func`` setup +3.2 ps (drain
crossbar into the store), hold +10.3 ps; slow ``shift`` setup +990.8 ps;
fast hold +2.3 ps in ``func`` and ``shift``; DR-10 -31.4 to +25.0 ps at SS,
-21.2 to +16.8 ps at FF.

Hand-off: ``make handoff-eco handoff-check-eco`` passes (28 files of the
partition's ECO, 24 of the top's, no failure); the ``shift`` SDCs hold the
scan flops' SE pins.

Sign-off
--------

``signoff run signoff/wcs_top_eco.toml -j 6 --record`` from 02:08 to 03:06
on 2027-01-01::

  SIGNOFF FAIL wcs_top-eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
  fail wcs_vrf: no run of its own has judged this GDS; see 'signoff help levels'

Setup +8.9 ps at SS, hold +10.0 ps at FF, ``electrical`` 13 of 13,
``frozen`` 5 of 5 (``eco_changed_pct`` 4.76 as sign-off counts it), DRC,
LVS, equivalence, ``rtl``, bench, gate-level simulation and mutants pass;
DRC took 57 minutes. ``levels`` failed because the partition ECO's GDS that
the top takes (the build of 2026-12-31) had not been judged by a sign-off
run of its own, and the run's power figure (84.1 mW) leaves the partitions
out for the same reason.

``signoff run signoff/wcs_vrf_eco.toml -j 8 --record`` on the partition
ECO's build of 2026-12-31, from 03:08 to 03:24::

  SIGNOFF PASS wcs_vrf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``runs/signoff.csv`` unchanged for ``wcs_vrf-eco``. Then
``signoff run signoff/wcs_top_eco.toml --only levels --out
build/signoff/wcs_top-eco.levels``::

  PASS  levels       1 of 1 items passed, 8 s

The whole run of the same database in ``make signoff SIGNOFF_FLAGS=--record``
on the working build, from 04:08 to 06:08 on 2027-01-01
(``runs/build-signoff-1.rst``), then read::

  SIGNOFF PASS wcs_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +8.9 ps, hold +10.0 ps at FF and ``eco_changed_pct`` 4.76 as
before, and power 335.1 mW with each partition counted at the 62.74 mW of
the partition ECO's own run. ``runs/signoff.csv`` holds that run's figures
for ``wcs_top-eco``.

Own clock report with sign-off's parasitics (``CHECK_TOP_ECO_RESULTS`` set
to a folder with the final database and a copy of
``build/signoff/wcs_top-eco/parasitics/SS.spef``; its SS, TT and FF files
are one and the same): the same figures as with the flow's SPEF at every
corner and mode.
