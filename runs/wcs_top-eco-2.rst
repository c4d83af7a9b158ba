wcs_top ECO 2: the kit update on top route 9, on the partition's ECO views
==========================================================================

The top's kit-update ECO (``runs/wcs_top-eco-1.rst``) ran on the best top
layout of the day, top route 9 variant ``final2`` (``runs/wcs_top-route-9.rst``),
and for the first time on the views and layout of the partition's own ECO
(partition variant ``treefinal9``, ``runs/wcs_vrf-eco-2.rst``), as ``make
signoff`` now orders them (commit 1dd5b00)::

  make eco-top-route ECO_TOP_FROZEN=build/wcs_top9/results/asap7/wcs_top/final2/6_final.odb \
    ECO_TOP_WORK=build/eco9/wcs_top ECO_WORK=build/eco9/wcs_vrf ECO_THREADS=6
  make eco-top-check (same variables)

The stages ran through in about 50 minutes at 6 threads. Note that route 9
itself stands on the views of partition ``treefinal5``, so the frozen top and
the ECO's partition views are not of one partition layout; the partition's
pins and abstract are the same in both. Sign-off ran on a copy of
``signoff/wcs_top_eco.toml`` whose ``frozen``, ``eco``, ``views`` and
``vrf_gds`` point at these folders (timing, layout and frozen groups,
``-j 6``, out folder ``build/signoff/wcs_top_eco9``).

Replacement and size of the change
----------------------------------

::

  eco replace: 448 banned cells replaced by 448 gates, 888 complements taken: 621 from an inverter on the net,
               121 from elsewhere on its buffer tree, 146 from new inverters
  eco_check: banned cells left 0
  eco_check: 35185 instances frozen without fill, decap and taps, 35401 after
  eco_check: 664 added, 448 removed, 332 resized, 0 moved only
  eco_check: 1444 changed, 4.10% of the frozen instances (limit 5%)
  count_changes: 1444 changed, 2.73% of the level's instances (limit 5%)
  count_changes: within the limit, no macro or port moved

Timing with the updated rules
-----------------------------

The ECO's own estimate after the replacement read setup -114.4 ps and hold
-30.1 ps at FF; its repair, within its 0.15% buffer budget, left -42.0 ps
and -13.3 ps on that estimate. Sign-off on the routed ECO:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route 9 ``final2`` (frozen, installed rules)
     - ECO (updated rules)
   * - setup WNS at SS (ps)
     - -23.1 (20 endpoints)
     - -124.4 (397 endpoints)
   * - hold WNS (ps)
     - +1.1 at FF
     - -13.8 at FF (15 endpoints, the worst ``wb_data[884]`` into ``u_vrf3``)
   * - pins over the 320 ps slew limit at SS
     - 4 (328.2 ps)
     - 17 (519.8 ps)
   * - ``clocks`` group (port registers, TT clock pins)
     - passes
     - passes
   * - static IR drop, worst rail
     - 0.77%
     - 0.80%
   * - frozen ports, pins, pin order, outline, clock tree
     -
     - no change

The frozen top already missed setup on the drain data into the store, and
the 10% more wire capacitance takes those paths, which cross a partition on
M7, well past it: the worst is again drain data from ``u_vrf3`` into store
bank 2. The ECO repair keeps to a small buffer budget so that the change
stays under 5% (4.10% here), and it cannot close a miss of this size.

Not run on this result: DRC, LVS, equivalence, the bench and the
rest of sign-off.
