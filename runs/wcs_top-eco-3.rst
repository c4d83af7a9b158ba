wcs_top ECO 3: the kit update on top route 11, with a repair round on the routed ECO
==================================================================================

The top's ECO of release 1.0 missed setup by 137.1 ps on 288 endpoints and
left 23 / 11 / 9 slew pins (``runs/clean-pass-3.rst``), on a frozen top whose
global route had sent crossing nets round the partitions. This run takes the
kit update on top route 11 (``build/wcs_top12``, ``runs/wcs_top-route-11.rst``:
M7 whole for the global route, 15 ps of setup margin in the repair round) and
on the partition ECO of ``runs/wcs_vrf-eco-3.rst`` (``build/eco-dev3``), and
adds the same repair round on the routed ECO as the partition's (variant
``final`` of ``eco/eco.mk``, clock trims off since the clock tree is frozen,
setup margin 15 ps, 0.2% of the instances each for setup and hold buffers)::

  make eco-top-final ECO_TOP_WORK=build/eco-top12 \
    ECO_TOP_FROZEN=build/wcs_top12/results/asap7/wcs_top/final/6_final.odb \
    ECO_TOP_VIEWS=build/eco-dev3/views/final \
    ECO_TOP_VRF_GDS=build/eco-dev3/results/asap7/wcs_vrf/final/6_final.gds \
    ECO_PLATFORM=<kit of the clean run of cf6386c>

Sign-off ran on a copy of ``signoff/wcs_top_eco.toml`` pointed at these
databases, ``--only slack,clocks,electrical,ir,parasitics,corners,frozen -j 4``
(out folder ``build/signoff/eco-top12``), and flat timing of the ECO on both
ECO netlists (``make flat-timing-eco``, ``build/eco-top12/flat``).

Stages
------

::

  eco replace: 448 banned cells replaced by 448 gates, 888 complements taken: 616 from an inverter on the net, 131 from elsewhere on its buffer tree, 141 from new inverters
  eco frozen: setup WNS -121.98 ps, TNS -1955.56 ps, hold WNS -0.68 ps (placement estimate, updated rules)
  eco repaired: setup WNS -33.44 ps, TNS -127.79 ps, hold WNS -0.71 ps
  eco_check: 1342 changed, 3.81% of the frozen instances (limit 5%)
  route_repair before: setup WNS -27.84 ps, TNS -1176.06 ps, hold WNS -1.77 ps   (first ECO route, extracted)
  slew_extracted: 285 pins over the limit on 55 nets, as extracted
  hold_pad: 72 delay cells in front of 36 endpoints, 0 of 42 endpoints still miss hold
  route_repair: 329 new or resized cells, wires of 42332 nets taken up
  eco_check: 1656 changed, 4.70% of the frozen instances (limit 5%)

The round's setup repair worked on 344 endpoints under the 15 ps margin and
resized 238 cells, but a buffer that it put in early took its own estimate of
the worst endpoint from -27.8 to -44.3 ps, and it ended there. The second
route ended with 0 violations.

Result
------

.. list-table::
   :header-rows: 1

   * - sign-off figure (updated rules)
     - release 1.0 ECO
     - this run
   * - setup WNS at SS (ps)
     - -137.1 (288 endpoints)
     - -29.4 (6 endpoints, 93.0 ps in all)
   * - hold WNS (ps)
     - +1.9 at FF
     - +9.7 at FF
   * - pins over the slew limit, SS / TT / FF
     - 23 / 11 / 9 (worst 645.2 ps)
     - 2 / 2 / 2 (``_19650_/B1`` and ``_20896_/B1``, 329.2 ps at SS)
   * - port registers from their mean at SS (ps)
     - passes
     - 15.7
   * - worst register clock pin at TT (ps)
     - passes
     - 43.2
   * - IR drop, worst rail
     - passes
     - 0.78%
   * - frozen ports, pins, pin order, outline, clock tree
     - no change
     - no change
   * - changed instances (``make eco-top-check``)
     - 3.83%
     - 4.70% (769 added, 448 removed, 439 resized)
   * - flat slow ``func`` setup (ps)
     - -140.4
     - -35.7
   * - flat fast ``func`` / ``shift`` hold (ps)
     - -3.9 / -5.4
     - +2.5 / +2.5
   * - DR-10 at SS / FF (ps, limit 45.45)
     - 
     - -39.1..+19.5 / -23.6..+20.5

The six worst endpoints are the drain data of ``u_vrf0`` bit 192 (into store
banks 3 and 2) and of ``u_vrf3`` bit 194. On the worst path the partition pin
``u_vrf0/sw_out_data[192]`` drives 27.2 fF of wire to its first buffer, and
the view's clock-to-output reads 671.4 ps with that load; the rest of the
path is 502 ps of buffers and the store's write-data select. Flat timing of
the structures that the requirements name, frozen top route 11 against this
ECO (setup at SS): operand crossbar +101.3 -> +59.8 ps, request fanout
+25.6 -> +4.2 ps, drain crossbar +2.7 -> -35.7 ps, fill crossbar
+145.1 -> +109.7 ps; hold holds on all four.

The ECO is open on setup and on two slew pins. Of the 5% budget for changed
instances, 0.30% is left, so a further repair round has little room; the
long first net at the partition's drain pins is where the remaining setup
lies. Not run on this trial: DRC, LVS, equivalence, the bench and the rest
of sign-off.
