wcs_vrf ECO 3: a repair round on the routed ECO
===============================================

The partition's ECO of release 1.0 (``runs/clean-pass-3.rst``) failed
sign-off on three items, all with the updated rules and all after its route:
setup -7.4 ps on two endpoints of the request fanout
(``u_issue.wb_valid_q`` into ``g_channel[0].u_channel.write_data_d``), 5 pins
over the slew limit at SS, and one register clock pin at 62.2 ps at TT. The
ECO's repair works on the placement estimate before the route, so none of
the three could be seen where it was repaired. The frozen flow meets the
same problem with its repair round on the extracted first route
(``flow/common/route_repair.tcl``), and the ECO now gets such a round as a
stage of its own.

Change
------

``eco/eco.mk`` keeps the ECO's first route in variant ``margin`` and builds
variant ``final`` from it: the routed ECO is extracted with the updated
rules, slew misses are buffered on the extracted values, setup is repaired to
10 ps of slack and hold to the 5 ps margin (0.5% of the instances each for
buffers, HB1 and HB2 delay cells only), and every net is routed again in a
session of its own. The clock tree is frozen in the ECO, so the round does
not resize clock leaf drivers. The driver behind the slow clock pin is the
largest gate copy of its kind already (``u_swap_out.u_out_gate.u_icg_copy20``,
an ``ICGx5``) and drives two registers 25 um apart on one row, so the round
instead moves a register whose clock pin reads over 72 ps at SS toward its
driver, to within 10 um (``clock_sink_pull`` in
``flow/common/clock_leaf_size.tcl``). The views, the hand-off and the top's
ECO take the ``final`` variant.

Runs
----

Both trials start from release 1.0's routed ECO (its ``margin`` variant,
copied from the clean run of cf6386c into ``build/eco-dev2`` and
``build/eco-dev3``) and its frozen partition, at 4 threads::

  make eco-vrf-final ECO_WORK=build/eco-dev3 ECO_PLATFORM=<kit of the clean run> \
    ECO_VRF_FROZEN=<frozen partition of the clean run>

Sign-off ran on copies of ``signoff/wcs_vrf_eco.toml`` pointed at each
trial, ``--only slack,clocks,electrical,ir,parasitics,corners,frozen -j 4``
(out folders ``build/signoff/eco-dev2`` and ``build/signoff/eco-dev3``).
``eco-dev2`` is the round without the register move, ``eco-dev3`` with it.

The round on ``eco-dev3``::

  route_repair before: setup WNS -7.41 ps, TNS -8.68 ps, hold WNS 2.50 ps
  slew_extracted: 5 pins over the limit on 3 nets, as extracted
  [INFO RSZ-0038] Inserted 55 buffers in 66 nets.
  [INFO RSZ-0094] Found 5 endpoints with setup violations.
  [INFO RSZ-0046] Found 36 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  clock_sink_pull: u_swap_out.sw_out_data\[28\]$_DFF_P_ moved 12.5 um toward u_swap_out.u_out_gate.u_icg_copy20 (76.7 ps at its clock pin)
  route_repair: 95 new or resized cells, wires of 28925 nets taken up

The setup repair mended the request fanout with one Vt swap. The second
route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - sign-off figure (updated rules)
     - release 1.0 ECO
     - ``eco-dev2``
     - ``eco-dev3``
   * - setup WNS at SS (ps)
     - -7.4 (2 endpoints)
     - +4.4
     - +4.2 (request fanout)
   * - hold WNS at FF (ps)
     - +2.3
     - +2.6
     - +2.5
   * - pins over the 320 ps slew limit at SS
     - 5
     - 0
     - 0 (worst 309.3 ps)
   * - worst register clock pin at TT (ps, limit 60)
     - 62.2
     - 61.7
     - 46.6
   * - port registers from their mean at SS (ps)
     - 32.9
     - 34.5
     - 34.4
   * - static IR drop, worst rail
     - 0.92%
     - 0.91%
     - 0.91%
   * - frozen ports, pins, pin order, outline, clock tree
     - no change
     - no change
     - no change
   * - changed instances (``make eco-check``)
     - 0.95%
     - 1.29%
     - 1.30% (262 added, 63 removed, 29 resized, 1 moved)

On ``eco-dev3`` the groups slack, clocks, electrical, ir, parasitics, corners
and frozen pass; the runs read FAIL only because the rows of
``signoff/pending`` for the three release misses no longer had anything to
cover. Not run on these trials: DRC, LVS, equivalence, the bench and the
rest of sign-off, which a clean ``make signoff`` runs.
