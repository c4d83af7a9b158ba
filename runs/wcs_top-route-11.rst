wcs_top route 11: setup margin in the top's repair round
========================================================

With M7 whole for the global route (``runs/wcs_top-route-10.rst``) the top
missed setup by 16.5 ps on a west input and by 1.2 to 3.1 ps on four drain
endpoints, all of which the repair round had left passing. The round times
its new and changed nets by the placement estimate, and every net is routed
again after it, so an endpoint at zero slack in the round can come out a few
ps short. The partition's round repairs setup to 10 ps of slack for this
reason; the top's repaired to 0. The top's round now repairs setup to 15 ps
(``TOP_SETUP_MARGIN`` in ``flow/top.mk``).

Run
---

The trial starts from the tree stage of the clean run of cf6386c (release
1.0), copied into ``build/wcs_top12`` with that run's partition views, and
runs the committed flow from the global route on at its default threads (4,
and 6 for routing), as ``make signoff`` would::

  make TOP_WORK=build/wcs_top12 VRF_ABSTRACT_ODB=<release partition>/6_final.odb \
    VRF_ABSTRACT_SPEF=<release partition>/6_final.spef route-top
  make TOP_WORK=build/wcs_top12 ... build/wcs_top12/results/asap7/wcs_top/final/6_final.gds

The stock ``place_repair_timing`` target always runs, so the placement repair
and the tree stage ran again on the copied database before the global route.
Sign-off ran on a copy of ``signoff/wcs_top.toml`` pointed at the trial,
``--only slack,clocks,electrical,ir,parasitics,corners -j 4`` (out folder
``build/signoff/wcs_top12``), and flat timing with the release partition's
netlist and SPEF (``build/wcs_top12/flat``).

First route, before the round::

  route_repair before: setup WNS -50.24 ps, TNS -1141.85 ps, hold WNS -85.49 ps

(release 1.0's first route with 25% of M7 taken: -79.62 ps, -5,581 ps and
-182.48 ps). The round buffered 69 nets whose extracted edges were over
272 ps (504 pins), repaired the 57 endpoints under 15 ps of setup slack with
31 Vt swaps, 3 upsizes and a pin swap (WNS +15.5 ps on its estimate), put in
69 hold buffers and 1,579 pad cells at 585 input endpoints, 1,835 new or
resized cells in all. The second route ended with 0 violations.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (M7 share 0.25, margin 0)
     - route 10, ``wcs_top11`` (M7 whole, margin 0)
     - route 11, ``wcs_top12`` (M7 whole, margin 15 ps)
   * - setup WNS at SS (ps)
     - -34.4 (19 endpoints)
     - -16.5 (5 endpoints)
     - +7.5 (``u_vrf3/sw_out_data[99]`` into the store)
   * - hold WNS (ps)
     - +7.6 at FF
     - +7.4 at FF
     - +9.1 at FF
   * - pins over the slew limit, SS / TT / FF
     - 5 / 4 / 4
     - 0 / 0 / 0
     - 0 / 0 / 0 (worst 305.8 ps at SS)
   * - port registers from their mean at SS (ps, limit 45.45)
     - 14.5
     - 38.8
     - 13.8
   * - worst register clock pin at TT (ps, limit 60)
     - 41.9
     - 44.8
     - 43.5
   * - IR drop, worst rail
     - 0.78%
     - 0.76%
     - 0.79%
   * - flat slow ``func`` setup (ps)
     - -38.0
     - -13.9
     - +2.7 (drain crossbar)
   * - flat fast ``func`` / ``shift`` hold (ps)
     - passes
     - +2.5 / -0.8
     - +2.8 / +1.6
   * - DR-10 at SS / FF (ps, limit 45.45)
     - -42.0..+21.1
     - -35.9..+14.8 / -23.4..+19.2
     - -38.1..+19.7 / -21.0..+16.6

The six groups run pass: slack (every mode and corner), clocks, electrical,
ir, parasitics and corners, and flat timing passes in both modes at both
corners, with the port registers of DR-10 inside 45.45 ps. The worst setup
paths left are the drain data from ``u_vrf0`` and ``u_vrf3`` into the store,
2.7 to 9.7 ps in flat timing. The worst structure figures of flat timing:
operand crossbar +101.3 ps, request fanout +25.6 ps, drain crossbar +2.7 ps,
fill crossbar +145.1 ps (setup, SS).

The whole of sign-off then ran on the trial (``signoff run`` on the same copy,
``-j 4``, out folder ``build/signoff/wcs_top12-full``). Every check passed
but four: ``levels`` and ``record``, which a trial cannot give (no run of the
partition's own judged that GDS path, and no row is recorded for a trial),
and DRC and LVS, because the trial's GDS had been merged with the partition
layout of an older variant (``VRF_GDS`` left at its default in the trial's
folder). The GDS was merged again with the release partition's layout and
DRC and LVS run on it alone (out folder ``build/signoff/wcs_top12-lvs``):
both pass (DRC on 456 of 2,280 windows, as the command draws them). The
scan checks and the other own checks did not run on this trial. The trial is
not a clean run: its tree stage came from the release run's folder.
