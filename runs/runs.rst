Runs
====

One row per flow run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold) in ``func``, before the clock tree and with
ideal clocks unless the stage says otherwise, as the flow's own report reads
it; none of these figures is a sign-off figure. Overflow is the global
router's total. Each run has a short record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - wcs_vrf run 1
     - placement
     - +60.6
     - 0
     - -17.3
     - not run
     - not run
     - not read
     - ``wcs_vrf-place-1.rst``
   * - wcs_vrf run 2
     - placement
     - +38.2
     - 0
     - -17.4
     - not run
     - not run
     - not read
     - ``wcs_vrf-place-1.rst``
   * - wcs_vrf run 3
     - global route (50 iterations)
     - +42.1
     - 0
     - -17.5
     - 44
     - not run
     - 4,224.5
     - ``wcs_vrf-place-2.rst``
   * - wcs_vrf run 4
     - placement
     - +16.8
     - 0
     - -17.3
     - not run
     - not run
     - 4,222.7
     - ``wcs_vrf-place-3.rst``
   * - wcs_vrf run 5
     - global route (10 iterations)
     - +84.2
     - 0
     - -17.3
     - 8,037
     - not run
     - 4,226.2
     - ``wcs_vrf-place-4.rst``
   * - wcs_vrf run 6
     - global route (10 iterations)
     - +53.9
     - 0
     - -17.2
     - 89
     - not run
     - 4,215
     - ``wcs_vrf-place-4.rst``
   * - wcs_top r2
     - placement
     - -54.4
     - not read
     - -14.2
     - not run
     - not run
     - not read
     - ``wcs_top-place-03.rst``
   * - wcs_top r3
     - placement, then placement repair
     - -74.9, then -1.9
     - -1,134.2, then -1.9
     - +5.3
     - 0 (with M8 at zero capacity, see record 04)
     - not run
     - not read
     - ``wcs_top-place-03.rst``, ``wcs_top-place-04.rst``
   * - wcs_vrf run 7 (side pins on M4)
     - global route (full search, M6 reserve 10%)
     - +48.6
     - 0
     - -17.6
     - 0 (69 with the 25% reserve, 10 iterations)
     - not run
     - 4,218.5
     - ``wcs_vrf-place-5.rst``, ``wcs_vrf-route-1.rst``
   * - wcs_top r4 (abstract of wcs_vrf run 7)
     - placement, placement repair, global route
     - -91.8, then -16.5
     - -1,758.9, then -24.3
     - +4.3
     - 0
     - not run
     - 3,153 (own cells)
     - ``wcs_top-place-05.rst``
   * - wcs_vrf cts 1 (placement of run 7)
     - clock tree, timing and hold repair (placement parasitics, propagated clocks)
     - -0.2
     - -0.2
     - -3.1
     - not run
     - not run
     - not read (34,347 instances, 56.8% utilization)
     - ``wcs_vrf-cts-1.rst``
   * - wcs_vrf route 2 (clock tree of cts 1)
     - detailed route, fill, GDS (extracted parasitics, the flow's report)
     - -33.25
     - -414.6
     - -27.37
     - 0
     - 0 router violations (the KLayout deck was not run)
     - not read (37,822 instances, 57.8% utilization)
     - ``wcs_vrf-route-2.rst``
   * - wcs_vrf route 3 (placement of run 7, gates at x4, repair on the routed database)
     - clock tree to GDS (extracted parasitics, the flow's report); not used, its layout is dirty
     - -7.77
     - -14.56
     - -6.45
     - 0
     - 0 router violations, but sign-off ``routing`` 3,919 corner spacings and ``drc`` 11,973 V1 enclosures and 1,364 corner spacings
     - 5,540.1 of standard cells and taps without fill (37,042 instances, 58% utilization)
     - ``wcs_vrf-route-3.rst``
   * - wcs_vrf route 4 (route 3's first route, repaired and routed again in fresh sessions)
     - repair, detailed route, fill, GDS (extracted parasitics, the flow's report)
     - -13.79
     - -39.08
     - 5 endpoints
     - 0
     - 0 router violations; sign-off routing pass, DRC in ``first-pass.rst``
     - 5,566.6 of standard cells and taps without fill (37,302 instances, 58% utilization)
     - ``wcs_vrf-route-4.rst``
   * - wcs_top route 2 (views of wcs_vrf route 4)
     - clock tree to GDS (extracted parasitics, the flow's report; sign-off in ``first-pass.rst``)
     - -108.49
     - -9,582.7
     - 209 endpoints
     - 0
     - 1 router violation (an M6 short at ``u_vrf2``)
     - 3,931.9 of the top's own standard cells and taps without fill (44,808 instances)
     - ``wcs_top-route-2.rst``
   * - wcs_top route 1 (views of wcs_vrf route 2)
     - clock tree to GDS (extracted, one SPEF a corner)
     - -46.3
     - -1,279.6
     - -14.6
     - 0
     - 0 router violations
     - not read (45,926 instances without fill)
     - ``wcs_top-route-1.rst``
   * - wcs_top route 3 (route 2 with the partition clock trimmed again on the global route)
     - clock tree to GDS (extracted, one SPEF a corner)
     - -108.4
     - -9,552.1
     - -34.9
     - 0
     - 2 router violations (M6 shorts at ``u_vrf2``)
     - not read (44,819 instances without fill)
     - ``wcs_top-route-1.rst``
   * - wcs_top route 3 with a repair round on its routed database (trial, before the changes of route 4)
     - repair, second detailed route, fill, GDS (extracted parasitics, the flow's report)
     - -80.9
     - -1,315.7
     - 16 endpoints
     - 0
     - 0 router violations
     - not read
     - ``wcs_top-route-4.rst``
   * - wcs_top route 4 (views of wcs_vrf route 4 with strap pieces; packed context table; scan inputs without setup check in ``func``; repair on the routed database)
     - clock tree to GDS (extracted parasitics, the flow's report; sign-off in ``wcs_top-route-4.rst``)
     - -24.4
     - -151.0
     - 6 endpoints
     - 0
     - 0 router violations (both routes)
     - not read
     - ``wcs_top-route-4.rst``
   * - make signoff from a clean checkout of 3a9b1f1 (wcs_vrf as route 4; wcs_top as route 3)
     - both levels to GDS, sign-off at each level, own checks
     - wcs_vrf -13.79; wcs_top -101.0
     - wcs_vrf -39.08; wcs_top -7,474.0
     - wcs_top 143 endpoints
     - 0
     - wcs_vrf 0; wcs_top 1 router violation
     - not read
     - ``clean-pass.rst``
   * - partition views against flat timing on top route 4 (check arcs as tables over the input transition, derates in force; flat port reference from the top's own registers)
     - views and flat timing only, no layout change
     - top on the new views -282.6 (flat -279.8)
     - not read
     - flat fast func -16.7
     - 0
     - not run
     - not read
     - ``partition-view-vs-flat.rst``
   * - kit update: the platform copy, its check and the size of the ECO on route 4's netlists
     - no layout change
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - ``kit-update-size.rst``
   * - wcs_vrf clock tree 1 (own tree, balanced at the tree stage and on the global route; variant ``treefinal``)
     - clock tree to GDS, sign-off
     - -104.8
     - -155.3
     - -25.4 (122 endpoints at FF)
     - 0
     - pass
     - 30,041 um2 die
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_top route 5 (repeaters over the partitions, slew limits in the views, clock branch beyond the partitions; views of partition route 4)
     - first detailed route (extracted parasitics, own session)
     - -142.2
     - -8,926
     - -10.5 at FF
     - 0
     - 4 router violations
     - not read
     - ``wcs_top-route-5.rst``
   * - wcs_vrf kit-update ECO 1 on partition route 4 (variant ``margin``)
     - ECO to GDS and views, sign-off with the updated rules
     - -4.68
     - not read
     - -2.43
     - 0
     - pass
     - 1.75% of instances changed
     - ``wcs_vrf-eco-1.rst``
   * - wcs_vrf clock tree 2 (scan enable of the gate copies from their clusters; hold repaired at the tree stage's successor; variant ``treefinal2``)
     - clock tree to GDS, sign-off
     - -57.0
     - -69.9
     - -1.3
     - 0
     - pass
     - IR 1.0096% VDD
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_vrf clock tree 3 (HB3 and HB4 barred after the tree, port budgets read again after the balance; variant ``treefinal3``)
     - global route to GDS, sign-off
     - -9.2
     - -23.2
     - -0.24 at FF
     - 0
     - pass
     - 55.9% utilization
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_top route 6 (route 5's flow on the views of wcs_vrf clock tree 1)
     - synthesis to GDS, sign-off of timing and layout groups, flat timing
     - -61.1
     - -856.5
     - -48.8 at FF
     - 0
     - pass
     - not read
     - ``wcs_top-route-6.rst``
   * - wcs_vrf clock tree 4 (root repeaters, BUFx12f trunk; variant ``tree4``), stopped
     - tree stage to the repair round on the first route, which stopped with RSZ-0074
     - -34.8 (extracted first route)
     - -216.6
     - -12.3
     - 0
     - not reached
     - not read
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_vrf clock tree 5 (the committed tree: root repeater, BUFx12f trunk, BUFx6f leaves; variant ``tree5``), stopped
     - tree stage to the repair round on the first route, which stopped with RSZ-0074 on the net of clock tree 4
     - -12.3 (extracted first route)
     - -95.1
     - -8.7
     - 0
     - not reached
     - not read
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_vrf clock tree 5 through the mended repair round (variant ``treefinal5``)
     - repair round on the first route to GDS, sign-off
     - -24.5
     - -92.8
     - -5.1 at SS, -3.7 at FF
     - 0
     - pass
     - 4,832.9 (55.8% utilization)
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_vrf clock tree 5, repair round with slew and setup margins (variant ``treefinal6``)
     - repair round on the first route to GDS, sign-off of timing and layout groups
     - -22.0
     - -88.0
     - -12.0 at SS, -4.6 at FF
     - 0
     - not run
     - not read
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_top route 7 (the top's own clock structure; views of wcs_vrf clock tree 5)
     - placement to GDS, sign-off of timing and layout groups, flat timing
     - -29.9
     - -205.7
     - +3.4 (every corner)
     - 0
     - pass
     - 67.9% utilization
     - ``wcs_top-route-7.rst``
   * - wcs_top route 8 (route 7's placement; hub drivers, wide M7 over the partitions, BUFx4f hold pads)
     - tree stage to GDS, sign-off of timing and layout groups, flat timing
     - -42.7
     - -4615.1 (flow report)
     - passes (every corner)
     - 0
     - not run
     - not read
     - ``wcs_top-route-7.rst``
   * - clean ``make signoff`` of commit d81c058 (both levels from RTL, sign-off, own checks)
     - synthesis to GDS at both levels, sign-off, own checks
     - -22.0 (partition), -28.9 (top)
     - -88.0 (partition)
     - -12.0 at SS (partition), -17.0 at FF (top)
     - 0
     - pass at both levels
     - 4,840.7 and 3,997.6
     - ``clean-pass-2.rst``
   * - wcs_vrf clock tree 5, repair round with the don't-use list, extracted slew buffers, clock leaf sizing, input pad margin (variant ``treefinal9``)
     - repair round on the first route to GDS, sign-off of timing and layout groups
     - +2.8
     - 0
     - +2.2 at FF
     - not read
     - not run
     - not read
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_vrf clock tree 5, hold cells on long wires buffered before and after the hold repair (variant ``treefinal12``)
     - repair round on the first route to GDS, sign-off (timing and layout groups, then the rest)
     - +12.7
     - 0
     - +1.2 at FF
     - not read
     - see record
     - not read
     - ``wcs_vrf-clock-tree-1.rst``
   * - wcs_vrf kit-update ECO on ``treefinal9``
     - ECO stages to GDS and views, sign-off of timing, layout and frozen groups
     - +17.9
     - 0
     - +2.6 at FF
     - 0
     - not run
     - not read
     - ``wcs_vrf-eco-2.rst``
   * - wcs_top route 8's first route through the mended repair round (variants ``final5``, ``final6``)
     - repair round to GDS, sign-off of timing and layout groups
     - -70.6 and -91.4
     - -1520.0 and -1542.0
     - -2.7 and -3.0 at FF
     - not read
     - not run
     - not read
     - ``wcs_top-route-9.rst``
   * - wcs_top route 9 (route 8's placement from the tree stage, ring spine)
     - tree stage to GDS, sign-off of timing and layout groups, flat timing, clock report
     - -54.5
     - -336.0
     - passes (every corner)
     - 0
     - not run
     - not read
     - ``wcs_top-route-9.rst``
   * - wcs_top kit-update ECO on top route 9 ``final2``, on the partition ECO views of ``treefinal9``
     - ECO stages to GDS, sign-off of timing, layout and frozen groups
     - -124.4
     - -6801.0
     - -13.8 at FF
     - not read
     - not run
     - not read
     - ``wcs_top-eco-2.rst``
   * - wcs_top route 10: the top on ``treefinal12``'s views from the tree stage with M7 whole for the global route (``build/wcs_top11``)
     - global route to GDS, sign-off of timing and layout groups, flat timing
     - -16.5
     - -23.9
     - +7.4 at FF
     - 0
     - not run
     - not read
     - ``wcs_top-route-10.rst``
   * - release 1.0: clean ``make signoff`` of commit cf6386c (both levels from RTL, both ECOs, hand-off, sign-off of all four, own checks)
     - GDS, ECO GDS and hand-off of both levels, whole sign-off
     - partition +12.7, top -34.4, ECOs -7.4 and -137.1
     - top -303.1
     - passes at every corner (frozen, both levels)
     - 0
     - pass (top on 456 of 2,280 windows)
     - not read
     - ``clean-pass-3.rst``
   * - wcs_vrf ECO 3: a repair round on release 1.0's routed partition ECO (``build/eco-dev3``)
     - ECO repair round to GDS, sign-off of timing, layout and frozen groups
     - +4.2
     - 0
     - +2.5 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_vrf-eco-3.rst``
   * - wcs_top route 11: release 1.0's tree stage with M7 whole and a 15 ps setup margin in the repair round (``build/wcs_top12``)
     - global route to GDS, sign-off of timing and layout groups, flat timing
     - +7.5
     - 0
     - +9.1 at FF
     - 0
     - 0 router violations
     - not read
     - ``wcs_top-route-11.rst``
   * - wcs_top ECO 3: the kit update on top route 11 and partition ECO 3, with a repair round on the routed ECO (``build/eco-top12``)
     - ECO stages and repair round to GDS, sign-off of timing, layout and frozen groups, flat timing of the ECO
     - -29.4
     - -93.0
     - +9.7 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_top-eco-3.rst``
   * - clean run 4: clean ``make signoff`` of commit 3deff20 (M7 whole for the top's global route; release 1.0's ECOs)
     - GDS, ECO GDS and hand-off of both levels, whole sign-off
     - partition +12.7, top +1.1, ECOs -7.4 and -37.3
     - top 0
     - passes at every corner on the frozen design; top ECO -1.5 at FF
     - 0
     - pass (top on 456 of 2,280 windows)
     - not read
     - ``clean-pass-4.rst``
   * - wcs_top ECO 4a: ECO 3 with buffers at partition output pins whose first net runs over 40 um (``build/eco-top13``)
     - ECO repair round to GDS, sign-off of timing, layout and frozen groups
     - -7.8
     - -27.1
     - +10.1 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_top-eco-4.rst``
   * - wcs_top ECO 4b: 4a with buffers at logic cells on setup paths too (``build/eco-top14``)
     - ECO repair round to GDS, sign-off of timing, layout and frozen groups, flat timing of the ECO
     - +1.4
     - 0
     - +9.9 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_top-eco-4.rst``
   * - wcs_top ECO 4c: 4b with slew repeaters halfway on lone-driver nets over 120 um (``build/eco-top15``)
     - ECO repair round to GDS, sign-off of timing, layout and frozen groups, flat timing of the ECO
     - -17.6
     - -48.4
     - +9.9 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_top-eco-4.rst``
   * - wcs_top ECO 4d: 4c with repeaters halfway on long two-pin buffer nets of setup paths (``build/eco-top16``)
     - ECO repair round to GDS, sign-off of timing, layout and frozen groups
     - -19.8
     - -38.7
     - +10.0 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_top-eco-4.rst``
   * - clean run 5: clean ``make signoff`` of commit dacc672 (the flow of top route 11 and ECO 3 of both levels)
     - GDS, ECO GDS and hand-off of both levels, whole sign-off (release 1.1)
     - partition +12.7, top +7.5, ECOs +4.2 and -29.4
     - frozen 0; top ECO -93.0
     - partition +1.2, top +9.1 at FF; ECOs +2.5 and +9.7
     - 0
     - pass (top on 456 of 2,280 windows)
     - not read
     - ``clean-pass-5.rst``
   * - wcs_top ECO E2a: setup repair at 8 ps in the round's route session, changed nets routed again (``build/eco-top17``)
     - ECO detailed route and the repair after it, to GDS
     - -8.1
     - -15.7
     - +9.9 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_top-eco-5.rst``
   * - wcs_top ECO E2b: as E2a at 12 ps (``build/eco-top18``)
     - ECO detailed route and the repair after it, to GDS, sign-off of timing, layout and frozen groups
     - +0.5
     - 0
     - +9.9 at FF
     - not read
     - 0 router violations
     - not read
     - ``wcs_top-eco-5.rst``
   * - wcs_top ECO 5: threshold swaps on 4c's route, two store clock buffers to RVT (``build/eco-top19``)
     - last step to GDS, whole sign-off, flat timing of the ECO
     - +3.2
     - 0
     - +7.0 at FF
     - not read
     - pass (456 of 2,280 windows)
     - not read
     - ``wcs_top-eco-5.rst``
   * - clean run 6: clean ``make signoff`` of commit a156e12 (clean run 5's flow with the top ECO's round of b597c1e and last step of 4ea30d2)
     - GDS, ECO GDS and hand-off of both levels, whole sign-off (release 1.2)
     - partition +12.7, top +7.5, ECOs +4.2 and +3.2
     - 0
     - partition +1.2, top +9.1 at FF; ECOs +2.5 and +7.0
     - 0
     - pass (top and top ECO on 456 of 2,280 windows)
     - not read
     - ``clean-pass-6.rst``
   * - clock study 1: shallow trees for both levels on synthetic netlists (``flow/study/clock``)
     - OpenSTA on the floorplans as built, no layout
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not read
     - ``clock-study-1.rst``
   * - wcs_top route 12: the mended context table (commits d816b59, e336886) on release 1.2's partition, threshold swaps on the second route
     - GDS, whole sign-off, own checks of the frozen top
     - +8.9 (flow report after the swaps; -6.9 before)
     - 0
     - +4.5 at FF (sign-off); flat -3.7 at FF
     - 0
     - pass (456 of 2,280 windows)
     - not read
     - ``wcs_top-route-12.rst``
   * - wcs_top ECO trial on route 12 (``ecotry``): two-gate replacement, first repair round
     - first repair round, change count
     - -3.1 (repair estimate)
     - -17.7
     - +1.2 at FF (repair estimate)
     - 0
     - not run
     - not read
     - ``wcs_top-route-12.rst``
   * - wcs_top route 13: the packed swap store (commit 731cf3a), flow of 2287cef
     - GDS, sign-off of timing and constraints, flat timing
     - +10.4 (sign-off)
     - 0
     - +9.3 at FF (sign-off); flat +3.2 at FF
     - 0
     - not run
     - not read
     - ``wcs_top-route-13.rst``
   * - wcs_top ECO trial on route 13 (scratch): replacement and first repair, over 5% of the failing endpoints and over all
     - first repair round, change count
     - -33.0 and -26.6 (repair estimate)
     - -345 and -51
     - +7.4 at FF (repair estimate)
     - 0
     - not run
     - not read
     - ``wcs_top-route-13.rst``
   * - wcs_top route 13 with the ECO margin swaps (commit ec68e9b), second route of route 13
     - GDS, whole sign-off, own checks
     - +24.4 (sign-off)
     - 0
     - +9.3 at FF (sign-off); flat +3.2 at FF
     - 0
     - pass (456 of 2,280 windows)
     - 211,191 (with fill)
     - ``wcs_top-route-13.rst``
   * - wcs_top ECO 6 on route 13 with the ECO margin, flow of 01beb2b
     - GDS, whole sign-off (SIGNOFF OPEN, levels), own checks
     - +8.5 (sign-off)
     - 0
     - +10.1 at FF (sign-off); flat +2.5 at FF
     - 0
     - pass
     - 211,191 (with fill)
     - ``wcs_top-eco-6.rst``
   * - wcs_vrf route 5: ``scan_en`` port buffer and 40 um taps (commit ba45b8c), repair round again with long-net buffering (commit 7dc1534)
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +9.2 (sign-off)
     - 0
     - +2.1 at FF (sign-off)
     - 0
     - pass (62 of 308 windows)
     - 4,714.55 (sign-off cell area)
     - ``wcs_vrf-route-5.rst``
   * - wcs_vrf ECO 4: kit-update ECO of partition route 5, flow of 7dc1534
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +19.0 (sign-off)
     - 0
     - +3.5 at FF (sign-off)
     - 0
     - pass
     - 4,728.56 (sign-off cell area)
     - ``wcs_vrf-eco-4.rst``
   * - wcs_top route 14, third build (commit d1d9e4d's flow), stopped in its second route to free the cores
     - first detailed route, probe of the ring spine
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``wcs_top-route-15.rst``
   * - wcs_top route 15: the ring clock spine carried on to the ring registers' centre (commit ec6b7ba)
     - GDS, whole sign-off (SIGNOFF PASS), own clock report
     - +43.6 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - pass
     - 4,206.1 (sign-off cell area)
     - ``wcs_top-route-15.rst``
   * - wcs_top ECO on route 15 and partition ECO 4 (flow of ec6b7ba)
     - first pass routed; repair round over the 5% budget (5.75%), stopped
     - -44.3 (first pass, flow report)
     - -2,562.9
     - not read
     - 0
     - not run
     - not read
     - ``wcs_top-route-15.rst``
   * - wcs_top ECO 7a on route 15: complements in time, new INVx1 at the cell, round's pads at 15 ps
     - first pass routed; repair round over the 5% budget (5.84%), stopped
     - -33.9 (first pass, flow report)
     - -815.7
     - not read
     - 0
     - not run
     - not read
     - ``wcs_top-eco-7.rst``
   * - wcs_top ECO 7b: two gates under 120 ps of slack, round's pads at 10 ps
     - GDS; ``eco-top-check`` FAIL (5.01% after the threshold swaps)
     - +12.3 (flow report)
     - 0
     - +9.5 at FF (flow report)
     - 0
     - not run
     - not read
     - ``wcs_top-eco-7.rst``
   * - wcs_top ECO 7c: 7b with own inverters beside the branch's buffer
     - first pass routed; repair round over the 5% budget (5.03%), stopped
     - -21.2 (first pass, flow report)
     - -152.5
     - not read
     - 0
     - not run
     - not read
     - ``wcs_top-eco-7.rst``
   * - wcs_top ECO 7d: 7c with new loads counted against a complement's time, round's slew step at 272 ps
     - second route, stopped at 4.99% before the threshold swaps
     - +5.9 (first pass, flow report)
     - 0
     - not read
     - 0
     - not run
     - not read
     - ``wcs_top-eco-7.rst``
   * - wcs_top ECO 7 (trial 7e, commit 840988e): 7d with the round's slew step at 300 ps
     - GDS, whole sign-off (SIGNOFF FAIL on ``levels`` alone, then SIGNOFF PASS in build sign-off 1), own checks
     - +8.9 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - pass
     - 4,237.9 (sign-off cell area)
     - ``wcs_top-eco-7.rst``
   * - build sign-off 1: ``make signoff`` of commit 80b47ee on the working build (no stage laid out again)
     - sign-off, hand-off and own checks of partition route 5, partition ECO 4, top route 15 and top ECO 7: SIGNOFF PASS at all four
     - partition +9.2, top +43.6, ECOs +19.0 and +8.9 (sign-off)
     - 0
     - partition +2.1, top +9.6 at FF; ECOs +3.5 and +10.0 (sign-off)
     - 0
     - pass
     - not read
     - ``build-signoff-1.rst``
