wcs_vrf route 3: stronger clock gates and a repair round on the routed partition
================================================================================

This run takes the placement of run 7 again through the clock tree, global
route, detailed route and GDS, with three changes made after "wcs_vrf route 2"
(variant ``r4``). Its settings and ``route_repair.tcl`` are in commit d4d0a9c;
the flow went back to route 2's settings in the commit after it::

  make -f flow/flow.mk VRF_VARIANT=r4 VRF_ROUTE_THREADS=10 route-vrf
  make -f flow/flow.mk VRF_VARIANT=r4 VRF_ROUTE_THREADS=10 finish-vrf

Cause and fixes
---------------

Route 2 missed hold by 27 ps behind the write-data clock gates, whose ICGx1
drove the first buffer of its subtree with a 192 ps edge, and it had no repair
after the detailed route. So:

* ``cts_prepare.tcl`` resizes the 27 clock gates to ICGx4 before the tree is
  built, and ``cts_finish.tcl`` puts one BUFx12 beside the clock pin, so the
  port sees one input instead of two root buffers 26 fF apart.
* The global route's hold repair may use the HB delay cells
  (``VRF_ROUTE_DONT_USE`` in ``flow/flow.mk``). The other ``*xp*`` cells stay
  barred.
* ``route_repair.tcl`` extracts the routed design, repairs slew, setup and
  hold with those parasitics, legalises only new and resized cells, and routes
  again from the updated global route.

The first place for the repair was the router's closing hook. There the hold
repair crashed the router's pin access, which was still listening to the
database::

  Signal 11 received
   3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
   4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)

It now runs in the fill cell step (``PRE_FILLCELL_TCL``), which opens the
routed database in a session of its own. A trial on route 2's database that
routed only the nets of changed cells left 885 connectivity breaks on nets that
were not touched and then crashed the router, so every signal wire is taken up
and routed again from the guides.

What the stages read
--------------------

The tree stage resized 27 gates and added 5,048 hold delay cells. With
placement parasitics its latency spread at SS was 299 to 391 ps over the
7,384 registers (mean 345.5 ps), and the I and O registers lay 3.9 ps above
the mean on average.

Global route was clean (overflow 0, 31.7% usage). Its hold repair took 155
buffers in 12.5 minutes and stopped with 31.7 ps left on
``u_swap_out.sw_out_data[216]`` (RSZ-0064).

The detailed route converged in 5 iterations (13,568, 2,662, 2,114, 163, 24,
0 violations) in 14 min 28 s on 10 threads.

The repair round::

  route_repair before: setup WNS -46.40 ps, TNS -511.09 ps, hold WNS -37.92 ps
  [INFO RSZ-0038] Inserted 43 buffers in 30 nets.
  [INFO RSZ-0094] Found 28 endpoints with setup violations.
  [INFO RSZ-0046] Found 182 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 22 hold buffers.
  route_repair: 267 new or resized cells, wires of 32672 nets taken up
  [INFO DRT-0199]   Number of violations = 0.
  route_repair after: setup WNS -7.77 ps, TNS -14.56 ps, hold WNS -6.45 ps

The second route took 12 min 38 s and left 523.5 mm of wire and 375,867 vias.

Results
-------

.. list-table:: Partition wcs_vrf, route 2 against route 3 (flow reports, RCX)
   :header-rows: 1

   * - figure
     - route 2
     - route 3
   * - setup WNS / TNS, SS (ps)
     - -33.25 / -414.6
     - -7.77 / -14.56
   * - hold WNS (ps)
     - -27.37
     - -6.45
   * - pins over the slew limit
     - 110
     - 9
   * - instances without fill
     - 37,822
     - 37,042
   * - utilization
     - 57.8%
     - 58%
   * - router violations
     - 0
     - 0
   * - wall time, tree to GDS
     - 52 min
     - 58 min

The fill cell step with the repair took 16 min 53 s, and the whole run from
the tree to GDS about 58 minutes.

Sign-off found the layout dirty
-------------------------------

``signoff run signoff/wcs_vrf.toml`` on this database (stopped after its
``drc`` check) failed ``routing`` and ``drc``, which route 2 passed, although
the second detailed route closed with no violation of its own::

  fail rules/Corner_Spacing/M3: 2441 in .../routing/violations.txt
  fail rule/M3.S.6: 1152 of 'Min. corner-to-corner spacing between two M3 : 20nm'
  fail rule/V1.M2.EN.2: 11973 of 'enclosure of V1 by M2 on one side : 5nm'
  fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS

The router's own check reported corner spacing on M2 to M6 (341, 2,441, 980,
156 and 1) and the KLayout deck 212 M2 and 1,152 M3 corner spacings and 11,973
V1 enclosures. The first route of the same run was not checked on its own.
The likely cause is the second route in the session that loaded a routed
database: the cells' pin access points from the first route stay in the
database, and the vias that reach the pins then miss the enclosure. This has
not been shown. Because of it the first full pass keeps route 2, whose layout
passes ``routing``, ``drc`` and ``lvs`` (``first-pass.rst``), and this run is a
record of the repair round's timing effect only.

Sign-off also measured, on this database, port registers up to 95.5 ps from
the mean clock arrival at SS (674 of 3,410 over 45.45 ps, against 361 on
route 2), so the stronger gates did not tighten the routed tree.

Not done or not checked
-----------------------

* The repair should route in a session of its own from a database with no
  detailed wires (the repaired placement and its global route), as the stock
  route does. That was not tried.
* The repair round runs once. Its last figures still miss by 7.77 ps (setup)
  and 6.45 ps (hold), and a second round was not tried.
* The routed clock tree spreads wider than the tree stage's estimate. Register
  arrivals after routing are in ``first-pass.rst``; no step tunes them after
  the route.
* A trial tree with ``-sink_clustering_max_diameter 25`` and
  ``-distance_between_buffers 40`` spread 109.2 ps at SS with placement
  parasitics, against 91.8 ps here, and was stopped before its global route.
