wcs_top route 10: M7's share of the global route over the partitions
====================================================================

The top on the views of partition ``treefinal12`` (``build/wcs_top10``,
``runs/wcs_top-route-9.rst``, last section) missed setup by 77.0 ps on the
drain data from ``u_vrf0`` into the store, with 10, 7 and 44 pins over the
slew limit at SS, TT and FF. This record finds the cause in the global route
and tries one change to it.

Cause: crossing nets sent round the partitions
----------------------------------------------

The worst path of ``wcs_top10`` (sign-off, func, SS)::

  u_vrf0/sw_out_data[39] (wcs_vrf)          0.9511  (clock to output of the view)
  place28506/Y (BUFx3)                      0.9746
  slew_drive35964/Y (BUFx12f), 39.7 fF      0.9970
  repeater30420/Y (BUFx4f)                  1.1947  (+197.6 ps)
  ... write-data selects AO22x1, AO221x2, three buffers
  u_swap_store.bank[2].macro[0]/wd_in[39]   1.6161, slack -77.0 ps

``slew_drive35964`` stands in the channel north of ``u_vrf0`` (245.4,
115.6 um) and ``repeater30420`` just north of ``u_vrf1`` (244.8, 236.0 um),
as the repeater plan places them for one straight M7 run over ``u_vrf1``.
The routed net between them has 73.8 um of M2 and 120.6 um of M3 and no M7:
it runs east along the channel to the 8 um strip beside ``u_vrf1``'s east
edge (x 282 to 290 um), north through the strip and back west. With the
platform's layer RC (M2 46 ohm/um, M3 36 ohm/um, M7 12.5 ohm/um) that is
about 7.7 kohm against 1.5 kohm for the straight M7 run. Its global route
guides (variant ``final``, and the same net in the first route's
``route.guide``) take the same way, on M4 and M5 in the strip, so the choice
is the global router's.

Of the signal nets of ``wcs_top10``'s final route that span a partition from
channel to channel, 1,212 cross it on M7 and 34 do not (19 over ``u_vrf1``,
14 over ``u_vrf2``, 1 over ``u_vrf3``); the 34 include the worst drain
paths, nets that the repair round had already buffered for slew, and the
fill engines' scan-enable nets. M7 is not short of tracks there: at
mid-height of ``u_vrf1`` and ``u_vrf2`` the final route has at most 35 M7
wires in any 10 um of x, where M7's 64 nm pitch gives 156 tracks and the two
supply straps of each 10.8 um take about 19.

Global routes of the tree stage
-------------------------------

The global route was run alone (``global_route``, with
``flow/wcs_top/route_layers.tcl``) on ``wcs_top10``'s tree-stage database,
counting the nets whose guides span a partition and run beside it in a strip
instead of on M7:

.. list-table::
   :header-rows: 1

   * - M7's share taken by ``set_global_routing_layer_adjustment``
     - nets round a partition
     - on M7
   * - 0.25 (as every other layer; the flow until now)
     - 42 (23 beside ``u_vrf1``, 18 beside ``u_vrf2``, 1 beside ``u_vrf3``)
     - 1,232
   * - 0.10
     - 38
     - 1,235
   * - 0
     - 7
     - 1,266

Closing the strips beside the partitions instead (a region adjustment of
0.95 on M2 to M6) left the global router in its overflow iterations with
M7's share at 0.25 and at 0; those runs were stopped and that way not taken.
The flow now takes no share from M7 (``TOP_M7_ADJUSTMENT``, 0, in
``flow/wcs_top/config.mk``); every other layer keeps 0.25.

The top rebuilt from the tree stage with M7 whole (``build/wcs_top11``)
-----------------------------------------------------------------------

From ``wcs_top10``'s tree-stage database, on the same partition views, with
``TOP_M7_ADJUSTMENT=0`` (the committed flow from the global route on, 4
threads)::

  TOP_M7_ADJUSTMENT=0 make TOP_WORK=build/wcs_top11 TOP_CORES=4 TOP_ROUTE_CORES=4 route-top
  TOP_M7_ADJUSTMENT=0 make TOP_WORK=build/wcs_top11 TOP_CORES=4 TOP_ROUTE_CORES=4 \
    build/wcs_top11/results/asap7/wcs_top/final/6_final.gds

Its global route sends 7 crossing nets round a partition. The first route
read -71.09 ps of setup before the repair round (TNS -11,908 ps; ``wcs_top10``
-165.97 ps and -36,738 ps; the clean run of cf6386c, on the same views with
M7's share at 0.25, -79.62 ps and -5,581 ps), so the first route's figure
alone does not separate the change from the spread between first routes.
After the round and the second route, sign-off (timing and layout groups,
``signoff run`` on a copy of ``signoff/wcs_top.toml`` pointed at
``wcs_top11``, ``--only slack,clocks,electrical,ir,parasitics,corners -j 4``,
out folder ``build/signoff/wcs_top11``) and flat timing with
``treefinal12``'s netlist and SPEF (``build/wcs_top11/flat``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``wcs_top10`` (M7 share 0.25)
     - ``wcs_top11`` (M7 share 0)
   * - setup WNS at SS (ps)
     - -77.0 (32 endpoints)
     - -16.5 (5 endpoints, TNS -23.9)
   * - hold WNS (ps)
     - -1.2 at FF
     - +7.4 at FF
   * - pins over the slew limit, SS / TT / FF
     - 10 / 7 / 44
     - 0 / 0 / 0 (worst 318.9 ps at SS)
   * - ``clocks`` group
     - passes
     - passes (port registers within 38.8 ps, TT clock pins 44.8 ps)
   * - IR drop, worst rail
     - passes
     - 0.76%
   * - flat slow ``func`` setup (ps)
     - -80.6
     - -13.9 (drain crossbar -10.0)
   * - flat fast ``func`` / ``shift`` hold (ps)
     - -1.2 / -2.7
     - +2.5 / -0.8
   * - DR-10 at SS / FF (ps)
     - -41.2..+20.7 / -22.9..+16.9
     - -35.9..+14.8 / -23.4..+19.2

The sign-off ``electrical`` group passes at every corner and mode, the 37
fill-engine scan-enable pins that missed at FF among them: their nets were
among those sent round the partitions. What remains:

- ``wb_data[206]`` into ``u_vrf0`` misses setup by 16.5 ps through two
  ``HB4xp67`` delay cells (106 and 117 ps at SS) that the round's hold repair
  put on the input path.
- Four drain endpoints miss by 1.2 to 3.1 ps at sign-off (flat: the drain
  crossbar by 10.0 ps).
- Flat fast ``shift`` hold misses by 0.8 ps.

Not run on ``wcs_top11``: DRC, LVS, equivalence, the bench, the scan checks
and the rest of sign-off, the own clock report. It was built from a tree
stage of the flow before this change, not from a clean checkout.
