wcs_top route 13: the packed swap store, laid out again
=======================================================

Top route 13 is the layout of the top after commit 731cf3a, which packs the
swap store's row counts and macro addresses so that sign-off's register
comparison with the RTL pairs them rightly (``runs/wcs_top-route-12.rst``).
Commit eb4e7ad only rewrites one expression for Icarus, and its synthesis
differs from this run's only in source-line attributes (``diff`` with those
lines removed is empty). The flow is that of commit 2287cef: the partition
of release 1.2 and its views, the top from synthesis at 4 threads and 8 for
routing, with the threshold swaps on the second route. It ran in
``build/wcs_top`` from 04:38 to 07:44 on 2026-12-29.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 17,466 cells
   * - global route
     - overflow 0, worst setup slack +1.0 ps on the placement estimate
   * - first detailed route (60 min)
     - 0 violations
   * - repair round on the extracted first route
     - before: setup -66.91 ps, TNS -2,983 ps, hold -36.45 ps; 1,232 new or
       resized cells
   * - second detailed route (63 min)
     - 0 violations

The threshold swaps on the second route::

  route_vt before: setup WNS -0.21 ps, TNS -0.21 ps, hold WNS 9.33 ps
  route_vt data swaps: setup WNS 10.42 ps, TNS 0.00 ps, hold WNS 9.33 ps
  route_vt: place27970 kept as BUFx5_ASAP7_75t_L (slew at place27969/A still over: 1, hold 215.06 ps)
  route_vt: slew pin _21919_/B1 (320.1277 ps), driver slew_drive36818 has no faster cell than BUFx12f_ASAP7_75t_SL
  route_vt: 3 pins over the slew limit, 1 drivers made faster
  route_vt: 1 partition pins under 12 ps of hold at the fast corner
  route_vt: 6 cells swapped, every wire kept (0 nets without wires before and after)

Sign-off of the constraints alone (``signoff run signoff/wcs_top.toml --only
timing -j 4``, ``build/signoff/top13-timing``)::

  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst place27969/A 0.3332 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst place27969/A 0.3332 ns (at most 0.32)
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed

Setup +10.4 ps at SS (into store bank 3), hold +9.3 ps at FF. The pin over
the limit is the input of a repair buffer whose driver, a BUFx5 in LVT,
was still over the limit in SLVT, so the step kept it; the fix is a larger
driver or a repeater, which the step cannot give without new wires. Flat timing (``make flat-timing``) passes: slow ``func`` setup
+8.7 ps (drain crossbar), hold +11.4 ps; fast ``func`` and ``shift`` hold
+3.2 ps, where route 12 read -3.7 ps; DR-10 offsets -23.9 to +18.7 ps at FF.

Not run on this route: the whole sign-off (DRC, LVS, equivalence, ``rtl``,
bench on the netlist, IR drop, ``levels``), the other own checks of the
frozen top, and the kit-update ECO with its sign-off and checks.
