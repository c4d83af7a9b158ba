wcs_top ECO 6: the kit update on top route 13, with margin kept by the frozen top
==================================================================================

This is the kit-update ECO of the top of the mended RTL. It starts from top
route 13 with the ECO margin swaps (``runs/wcs_top-route-13.rst``) and the
partition's ECO views of release 1.2, whose partition ECO is unchanged. It
ran as ``make eco-top`` at commit 174f90f in ``build/eco/wcs_top``, at 8
threads, from 16:28 to 19:45 on 2026-12-29. After the first route the run
was stopped and started again with commit 01beb2b, which adds the clock sink
move to the second round, so the result is that of the committed flow.

On route 12 the ECO had stopped at its change count: the first repair
reached 5.31% of the instances, and 4.91% with the two-gate replacement of
commit 111532c (``runs/wcs_top-route-12.rst``). On route 13 without the
margin a trial's first repair reached 4.65% and still missed setup by
33 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - changed instances
   * - replacement (556 banned cells, 777 new cells)
     - -75.6
     - -405
     - -8.6
     -
   * - first repair, every failing endpoint (22 resized, 32 new or resized cells in all)
     - +1.9 (estimate)
     - 0
     - +7.4
     - 1,363 (3.79%)
   * - first route, flow report
     - -51.5
     - -5,915
     - not read
     -
   * - second round on the extracted first route (194 new or resized cells, 2 registers moved)
     - +15.0 (estimate)
     - 0
     - +9.5
     - 1,543 (4.29%)
   * - second route and threshold swaps (10 cells)
     - -15.9 -> +8.5
     - -282 -> 0
     - +10.1
     - 1,549 (4.30%)

The first route lost 53 ps against the repair's estimate on the swap
controller's command decode. An inverter that the replacement shares as the
complement of ``command_drain_wave[0]`` (``_25740_``, INVx2) drives 27 of the
new AO22 gates over 33 fF and takes 149 ps with a 262 ps edge. It was an
INVx1 in SLVT in the frozen top, and the first repair, on the placement
estimate, made it an INVx2 in RVT. The second round, which times the
extracted route, took it to SLVT and met its 15 ps margin with 37 resized
cells and 11 buffers.

The round also moved the ring reset synchronizer's two flops 68 um toward
their leaf buffer, whose clock pins read 103.9 ps at SS with the updated
rules::

  clock_sink_pull: u_reset_ctrl.u_ring_reset_sync.stage1$_DFF_PN0_ moved 68.0 um toward clkbuf_3_7__f_ring_spine_2_net_regs (103.9 ps at its clock pin)
  clock_sink_pull: u_reset_ctrl.u_ring_reset_sync.stage2$_DFF_PN0_ moved 67.2 um toward clkbuf_3_7__f_ring_spine_2_net_regs (103.9 ps at its clock pin)

The change count (``make eco-top-check``)::

  eco_check: 35992 instances frozen without fill, decap and taps, 36386 after
  eco_check: 950 added, 556 removed, 41 resized, 2 moved only
  eco_check: 1549 changed, 4.30% of the frozen instances (limit 5%)
  eco_check: no banned cell, changes within the limit

Own checks of the ECO: ``make flat-timing-eco`` passes (slow ``func``
setup +3.3 ps, hold +8.6 ps; fast hold +2.5 ps in ``func`` and ``shift``;
DR-10 -44.5 to +20.6 ps at SS, -25.7 to +20.4 ps at FF), and ``make
clock-report-top-eco`` passes at both corners and modes (core tree 94.2 ps at
``clk_trunk_1_1_0/A``, ring tree 77.8 ps; the moved synchronizer flops read
37.9 ps).

The ECO's last step slowed no store macro clock buffer, so the sign-off
configuration's ``[frozen]`` table no longer excepts ``clk_sram_*``: a first
sign-off run failed ``frozen`` on that unmatched exception after 4 minutes,
and was stopped and started again with the whole clock tree held.

Whole sign-off (``signoff run signoff/wcs_top_eco.toml -j 6 --record``),
started at 19:56 and ended at 21:53::

  PASS  equiv        6 of 6 items passed, 166 s
  PASS  parasitics   3 of 3 items passed, 179 s
  PASS  electrical   13 of 13 items passed, 181 s
  PASS  slack        42 of 42 items passed, 183 s
  PASS  corners      14 of 14 items passed, 193 s
  PASS  frozen       5 of 5 items passed, 226 s
  PASS  lvs          7 of 7 items passed, 1404 s
  PASS  drc          3 of 3 items passed, 5879 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN wcs_top-eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Setup +8.5 ps at SS (``u_swap_ctrl.command_fill_wave[2]`` into the context
table's ``entry_wave[93]``), hold +10.1 ps at FF. ``runs/signoff.csv`` holds this run's figures for ``wcs_top-eco``.


``make handoff-eco handoff-check-eco`` passes on the ECO's hand-off folders.
