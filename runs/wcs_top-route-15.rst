wcs_top route 15: the ring clock spine carried on to the ring registers
=======================================================================

Top route 15 is top route 14's flow with one change in the tree stage
(``flow/wcs_top/clock_tree.tcl``, commit ec6b7ba): the ring clock's spine
no longer ends at the middle region's edge, but goes on from there in
BUFx16f steps of at most 75 um to the centre of the ring registers' box.
All runs here are on 2026-12-31, on partition route 5's views built that
day, with the thread counts of ``flow/top.mk`` (4 to the tree stage, 8 for
routing).

Why: top route 14's ring spine
------------------------------

A clean run of commit d1d9e4d (top route 14 and its kit-update ECO) read
one clock tree pin over the SDC's 100 ps clock-path slew limit with
sign-off's parasitics, in items that sign-off's own ``electrical`` check
does not report:

.. list-table::
   :header-rows: 1

   * - item
     - ``ring_spine_2/A``
   * - ``wcs_top:electrical:slew/func/SS``
     - 111.5 ps
   * - ``wcs_top:electrical:slew/func/TT``
     - 108.1 ps
   * - ``wcs_top:electrical:slew/func/FF``
     - 107.1 ps
   * - ``wcs_top:electrical:slew/shift/SS``
     - 111.5 ps
   * - ``wcs_top-eco:electrical:slew/func/SS``
     - 122.5 ps
   * - ``wcs_top-eco:electrical:slew/func/TT``
     - 118.7 ps
   * - ``wcs_top-eco:electrical:slew/func/FF``
     - 117.5 ps
   * - ``wcs_top-eco:electrical:slew/shift/SS``
     - 122.5 ps

and two more items of ``electrical`` in each version that the report did
not name. The figure barely moves with the corner and grows by the ECO's
10% of wire capacitance, so it is wire, not drive.

Top route 14 was built again here (``make finish-top`` from 17:34, the
same figures as before up to its first route) and its tree and first route
were read with a probe script (the spine buffers' places, each spine net's
wire by layer from the database, the slew at each load with OpenROAD's
extraction of the first route, SS, ``func``)::

  ring_spine_1 (201.42 634.77) -> wire34036/A (198.00 518.53)    M7 116.0 um    55.7 ps
  wire34036 (BUFx12f, SLVT)     -> ring_spine_2/A (195.46 417.56) M5 100.6 um    99.3 ps

The tree stage had placed ``ring_spine_2`` at the middle region's edge,
(201.42 517.59), and its last legalization moved no cell more than 0.3 um.
The tree builder, given ``ring_spine_2_net``, moved that buffer to the
centre of the box of the net's register sinks, 100 um down, and its
wire repair then found one long wire and put a BUFx12f (``wire34036``) at
the edge; the net from there to ``ring_spine_2/A`` runs 100.6 um on M5 at
M5's own width (the wide rule of the crossing nets widens only M7). On
the first route the flow's extraction read 99.3 ps at its end; in the
clean run of d1d9e4d, after the second route, sign-off's parasitics read
111.5 ps. The flow's report
(``report_check_types``) showed no slew pin on route 14; the own clock
report, which does read the SDC's clock-path limit, had not been run on
that layout. Route 14's build here was stopped in its second route, at
18:55, to free the cores for route 15.

Route 15
--------

The placement is route 14's of this day (done at 17:51); the tree stage and
everything after it ran from 18:45 in a copy of the build folder, and that
folder became ``build/wcs_top`` once its GDS was written at 20:10.

* tree stage: ``clock_tree: ring root at its pin, 4 spine buffers to the
  ring registers' centre at 194.0 417.3``; the builder moved the last one
  by about 2 um and found no long wire to repair (no RSZ-0047 in the stage);
* global route: overflow 0, 1,024,901 um;
* first detailed route by 19:27; the spine read with the probe on its
  extraction (SS, ``func``)::

    ring_spine_1 -> ring_spine_2/A at (201.46 517.73)   M7 116.8 um   54.2 ps
    ring_spine_2 -> ring_spine_3/A at (197.46 467.50)   M5 50.1 um    21.5 ps
    ring_spine_3 -> ring_spine_4/A at (195.46 417.56)   M5 49.7 um    29.1 ps

* repair round on the extracted first route: before it setup -48.47 ps,
  TNS -394.77 ps, hold -23.12 ps; 630 pins over the limit on 63 nets and
  197 long nets over 200 ps buffered (573 buffers); 1,449 new or resized
  cells;
* threshold swaps on the second route: setup -9.00 -> +9.14 ps, then
  +42.72 ps with the ECO margin, hold +9.61 ps in the flow's report; 626
  cells swapped, every wire kept; 365,519 vias;
* final report: setup +42.78 ps, TNS 0, no pin over a slew limit in
  ``report_check_types``.

Own clock report (``make clock-report-top``) on route 15's final layout,
with the flow's SPEF and again with sign-off's SS parasitics
(``CHECK_TOP_SPEF`` set to a copy of ``build/signoff/wcs_top/parasitics/SS.spef``
of the sign-off run below); both read the same figures and pass in
``func`` and ``shift`` at SS and FF::

  core_clk worst slew 81.8 ps at clk_trunk_0_0_0/A (SS), 75.3 ps (FF); 0 pins over
  ring_clk worst slew 54.2 ps at ring_spine_2/A (SS), 50.4 ps (FF); 0 pins over
  ring_clk insertion at 313 registers: 288.9 to 383.1 ps at SS (mean 358.1)
  core_clk insertion: registers mean 728.7 ps, SRAMs 725.8 ps, partition pins 379.3 ps at SS

The own clock report has no typical corner, so the TT items were not
measured by it. The ring spine's worst pin is now the crossing net's end,
as on the core spine.

Sign-off
--------

``signoff run signoff/wcs_top.toml -j 8 --record`` from 20:13 to about
21:00, after ``signoff run signoff/wcs_vrf.toml -j 6 --record`` on
partition route 5 (SIGNOFF PASS, 28 checks, ``runs/signoff.csv`` unchanged
for ``wcs_vrf``)::

  SIGNOFF PASS wcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +43.6 ps at SS, hold +9.6 ps at FF (+19.0 at SS, +14.3 at TT), shift
setup +3.99 ns; electrical 13 of 13, clocks 16 of 16 (clock slew figure
39.6 ps), DRC 0 violations, LVS, ``levels``, ``rtl``, equivalence, bench,
gate-level simulation, mutants, IR (0.88%) all pass; 34,570 placed cells,
965,511 um of wire, 331.2 mW. Its figures replace the ``wcs_top`` rows of
``runs/signoff.csv``. Sign-off's ``electrical`` check does not apply the
SDC's clock-path limit, so the clock report above is what shows the ring
spine within it.

Kit-update ECO
--------------

``make eco-top`` on route 15 and partition ECO 4's views (built this day,
``make eco-vrf-views``, done by 18:54) from about 20:20 to 21:04:

* first pass (replacement, repair, route; variant ``eco``):
  ``eco_check: 1378 changed, 3.98% of the frozen instances``; flow report
  setup -44.30 ps, TNS -2,562.89 ps, no slew pin in ``report_check_types``;
* repair round on the routed ECO: 168 pins over the limit on 24 nets as
  extracted, 627 new or resized cells, then
  ``eco_check: 1988 changed, 5.75% of the frozen instances (limit 5%)``,
  ``FAIL``, and the make stopped there, with no GDS of the ECO.

The own clock report of the first pass (``make clock-report-top-eco`` with
``CHECK_TOP_ECO_RESULTS`` set to the ``eco`` variant, updated rules, the
flow's SPEF) passes in both modes at SS and FF: core tree 89.2 ps
(``clk_trunk_0_0_0/A``), ring tree 58.4 ps at ``ring_spine_2/A`` at SS,
82.1 and 54.3 ps at FF.

Not run on route 15: a finished ECO and its sign-off (so the
``wcs_top-eco`` items above are not measured by sign-off's parasitics on
this tree), the flat timing, targets and scan checks, and the hand-off.

Own checks on route 15
----------------------

Run on route 15's final layout and partition route 5 (built 2026-12-31),
on 2026-12-31 and 2027-01-01, with the commit that adds the typical corner
to the clock reports (9fd39c6):

* ``make clock-report-top``: passes in ``func`` and ``shift`` at SS, TT and
  FF; core tree 81.8 / 76.7 / 75.3 ps at ``clk_trunk_0_0_0/A``, ring tree
  54.2 / 51.2 / 50.4 ps at ``ring_spine_2/A``. Sign-off's SS, TT and FF
  parasitics of this layout are one and the same file (one set of RC
  rules), and the report on its SS copy read the figures above at SS and FF;
* ``make flat-timing``: slow ``func`` setup +28.3 ps, hold +10.6 ps; slow
  ``shift`` setup +1,087.9 ps (``scan_en`` into the clock gates' SE pins);
  fast hold +2.6 ps in both modes; DR-10 -29.1 to +21.3 ps at SS, -19.8 to
  +14.8 ps at FF;
* ``make check-targets-top``: every target held; 34,570 logic cells, SLVT
  9.9%, 290.03 x 754.11 um, channels 10.81 um;
* ``make scan-shift-top``: 37 of 37 chains, 1,198 shift cycles;
* ``make scan-inputs-top``: 37 scan inputs reach 5 SI pins and 32 partition
  scan inputs, and nothing else;
* ``make handoff handoff-check``: 13 files of the partition and 9 of the
  top, no failure.
