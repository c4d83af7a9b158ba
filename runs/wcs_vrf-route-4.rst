wcs_vrf route 4: repair in a session of its own, then a fresh detailed route
===========================================================================

Route 3 showed that a repair round on the extracted first route takes the
partition to within 8 ps, but that routing again in the session that had opened
the routed database leaves a dirty layout. This run keeps route 3's tree and
first route (the ``base`` variant of route 3) and moves the second route into a
session of its own:

* ``route_repair.tcl`` opens the first route (``5_2_route.odb``), extracts it,
  repairs slew, setup and hold with those parasitics, legalises new and
  resized cells only, updates the global route and takes up every detailed
  wire. It writes the result as ``5_1_grt.odb`` of the variant ``final``.
* The stock detailed route, fill cells, density fill, final report and GDS
  then run in ``final`` as the stock stages do, each in a fresh session.

``make finish-vrf`` now runs both steps after ``make route-vrf`` (the rules in
``flow/flow.mk``). The run itself was made by hand, as variant ``r6``, with the
same script and stages, and its folders were then renamed to ``final``.

Repair
------

::

  route_repair before: setup WNS -46.40 ps, TNS -511.09 ps, hold WNS -37.92 ps
  [INFO RSZ-0038] Inserted 43 buffers in 30 nets.
  [INFO RSZ-0094] Found 28 endpoints with setup violations.
  [INFO RSZ-0046] Found 447 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 153 hold buffers.
  route_repair: 527 new or resized cells, wires of 32411 nets taken up

The detailed route then converged as a first route does (13,677, 2,651, 2,066,
116, 5 and 0 violations) in 13 min 12 s on 8 threads, with 524.0 mm of wire
and 377,382 vias.

Results
-------

.. list-table:: Partition wcs_vrf, routes 2 to 4
   :header-rows: 1

   * - figure
     - route 2
     - route 3
     - route 4
   * - setup WNS / TNS, SS, flow report (ps)
     - -33.25 / -414.6
     - -7.77 / -14.56
     - -13.79 / -39.08
   * - hold violations, flow report
     - 410
     - 41
     - 5
   * - pins over the slew limit, flow report
     - 110
     - 9
     - 9
   * - sign-off routing and DRC
     - pass
     - fail (3,919 and 13,337)
     - pass (routing; DRC in ``first-pass.rst``)
   * - instances without fill
     - 37,822
     - 37,042
     - 37,302
   * - standard cell and tap area (um2)
     - not read
     - 5,540.1
     - 5,566.6

A first sign-off look at this database (``signoff run`` of a copy of the
configuration pointing at ``r6``, ``--only routing,drc,lvs,slack,clocks,electrical``)
passed LVS and routing and left setup at -16.8 ps on 25 endpoints
(``sw_in_data[25]`` into the swap-in entries), no hold miss at any corner, and
9 pins over the 320 ps slew limit. The whole sign-off run of this database is
in ``first-pass.rst``.

Not done or not checked
-----------------------

* One repair round only. The remaining setup misses are the north inputs into
  the swap-in entries, whose clocks arrive early, and a second round was not
  tried.
* The routed clock tree is not tuned; the port registers' spread is in
  ``first-pass.rst``.
