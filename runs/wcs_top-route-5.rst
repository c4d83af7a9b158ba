wcs_top route 5: repeaters over the partitions and a clock branch beyond them
==============================================================================

Route 5 is the top built again on partition route 4, with the partition's
views written by the new ``flow/wcs_top/abstract.tcl`` and two changes to the
top's flow, a repeater plan and a clock branch. We ran it to global route in a
work folder of its own, judged it there, and ran the first detailed route::

  make TOP_WORK=build/topdev abstract-vrf-top
  make TOP_WORK=build/topdev TOP_CORES=8 TOP_ROUTE_CORES=8 report-grt-top
  make TOP_WORK=build/topdev TOP_CORES=8 TOP_ROUTE_CORES=8 route-top

``TOP_CORES`` and ``TOP_ROUTE_CORES`` are new in ``flow/top.mk`` and keep
their old values (4 and 6) unless given.

Causes
------

**Slew.** Every net of the top that crosses a partition has only M7 to run
on over it, and no cell of the top can stand there. Route 4 had no plan for
these nets, so timing driven placement and ``repair_design`` left a driver
on one side and the load on the other. The fill data of ``u_vrf3`` ran
from a buffer in the middle region 342 um to its pin, 128 um of it on M3
(8.3 kOhm, 54 fF). The partition scan inputs ran 640 um from the north scan
ports to ``u_vrf0`` behind one buffer at the port (1.76 ns edge). The
partition's view gave its input pins no slew limit, so neither the repair nor
sign-off looked at the far end. Timed on the new views, the route 4 layout
reads 460 pins over the limit at SS, 398 of them partition inputs.

**Hold and port skew.** The placer puts some of the controller's port
registers (the command registers behind ``swap_cmd_*`` and some ``swap_st_*``
registers) next to the north ports, in the channel between ``u_vrf2`` and
``u_vrf3`` and in the strip over ``u_vrf3`` (28 registers in route 5). The
core tree lives in the middle region, and in route 4 the tree builder reached
the strip through a leaf that crosses both partitions with two repair buffers
on it. That leaf came 48 ps after the mean at SS, which is the hold miss on
``swap_cmd_*`` at FF (the inputs' minimum delay counts from the mean) and the
port registers over 45.45 ps.

Slew limits in the view
-----------------------

The limit belongs in the partition's view and not in the top's SDC. It is a
property of the partition's own cells on each input net, it changes whenever
the partition changes, and every top that places the view must honour it.
An SDC copy would be kept by hand. Sign-off's ``electrical`` check and
``repair_design`` both read Liberty pin limits, so the view is what they see.

``abstract.tcl`` already sweeps each input over eight edges (5 to 1,600 ps) to
build the check tables. It now also records the slew at every cell that the
input drives inside the partition, takes each cell's own limit from the slew
report at the slowest edge, and writes the largest edge at which all of them
stay within their limits as the pin's ``max_transition``, interpolated
between sweep points. From the abstract log::

  [INFO FLW-0916] Abstract slow: max_transition on 573 inputs, 160.0 to 1600.0 ps
  [INFO FLW-0916] Abstract fast: max_transition on 573 inputs, 159.4 to 1600.0 ps

569 of the 573 inputs get less than 320 ps, because the internal net adds to
the edge. The tightest are west inputs (``wb_data[110]`` 160 ps), which
the top's port buffers must now meet. ``sw_in_data[52]`` gets 310.5 ps, and four
``sw_in_row`` bits stay within their cells' limits over the whole sweep, so
they get its end (1,600 ps). Route 5 ran on views written before one fix to
the script, which had also put a stray limit on 11 bus groups from the pin
before them. Written again with the fix (``TOP_ABSTRACT=build/topdev/abstract2``),
the views differ from those of the run in these 11 lines only, and every bit
keeps its own limit, which Liberty puts ahead of its bus's.

Repeater plan
-------------

The core splits into five free bands, and a cell of the top always stands in
one of them. Only M7 is free over a partition.

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - repeaters placed
     - site
   * - strip under ``u_vrf0``
     - 1.08 to 4.32
     - none
     - middle of the band
   * - channel 0 (``u_vrf0`` to ``u_vrf1``)
     - 113.94 to 124.75
     - 284
     - middle of the band, at the pin's x
   * - middle region
     - 234.37 to 519.78
     - 660
     - 2 um inside each face that a net crosses, and every 100 um between
   * - channel 1 (``u_vrf2`` to ``u_vrf3``)
     - 629.40 to 640.21
     - 380
     - middle of the band, at the pin's x
   * - strip over ``u_vrf3``
     - 749.83 to 753.03
     - 28
     - middle of the band

``flow/wcs_top/repeaters.tcl`` runs after global placement
(``POST_GLOBAL_PLACE_TCL``). It takes every signal net, groups its loads by
band, and gives each group whose band differs from the driver's a chain of
``BUFx4f`` repeaters with ``insert_buffer``: one in each band the net passes,
on both sides of every partition it crosses, on one vertical line at the x of
the end that lies in a channel or strip. The run over a partition is
therefore one straight M7 wire between two repeaters. The site next to the
driver is dropped when a cell of the top drives from within 25 um. A
partition output keeps it, so that its weak output driver only sees the
channel. Clock nets are left to the tree. The query found 1,056 load groups
(the swap buses of ``u_vrf0`` and ``u_vrf3`` in both directions, the north
command, status, ring, reset and scan nets, and the scan inputs of all four
partitions) and placed 1,352 repeaters in 3 s.

The spacing follows from the slew limit at SS. A ``BUFx4f`` (LVT, SS) has
about 1.3 kOhm of output resistance (2.9 ps/fF of output transition), and M7
has 12.5 Ohm/um and 0.147 fF/um (setRC). Route 4's extracted scan input net to
``u_vrf0``, 535 of its 678 um on M7, reads 16.5 Ohm/um and 0.15 fF/um in all.
With Elmore delay ``t`` and an output edge of about 2.2 ``t``:

.. list-table::
   :header-rows: 1

   * - span
     - wire
     - far-end edge
   * - over one partition, channel to middle face (109.6 + 5.4 + 2 = 117 um)
     - M7
     - 84 ps
   * - same, at 2.5 times the resistance and twice the capacitance
     - M7, worst extraction
     - 250 ps
   * - longest M7 run within 320 ps
     - M7
     - 298 um
   * - longest run within 320 ps in the middle region
     - M2 and M3 as extracted for the clock (48.5 Ohm/um, 0.34 fF/um)
     - 105 um

So one repeater on each side of a partition is enough even with the worst
extraction factor, and inside the middle region a run is cut every 100 um.
``repair_design`` does the rest with the new pin limits.

The repeaters are not marked ``dont_touch``. With that mark, ``repair_design``
stopped at once (RSZ-3006), because it may not insert a buffer in front of a
``dont_touch`` input. Timing repair removed 24 of them by global route (1,352
after placement, 1,348 after the tree, 1,328 at global route).

Clock branch beyond the partitions
----------------------------------

``cts_prepare.tcl`` takes the ungated register clock pins that lie outside
the middle region off the clock net, beside the SRAMs and partitions.
``cts_finish.tcl`` gives each band of them a leaf buffer at their middle,
fed from the core tree's first net that fans out (``wire31828``'s net at the
middle region's north face), across the partitions by the same sites as the
data repeaters. The branch then shares the core's delay chain and root, and
each leaf is delayed to the core mean with ``BUFx12`` buffers in front of it.
``clock_retrim.tcl`` sets the leaves again on the global route. The partition
insertion is still taken from the view, so the new partition tree only
changes the numbers::

  cts_prepare: 8 SRAM, 4 partition and 28 register clock pins beyond the partitions taken off clk
  cts_finish: 13 registers in band 3 on clkbuf_band3, fed from net31822 over 2 buffers
  cts_finish: 15 registers in band 4 on clkbuf_band4, fed from net31822 over 3 buffers
  cts_finish: clkbuf_band3 gap to the core mean 146.8 ps, -7.5 ps after 7 buffers
  cts_finish: clkbuf_band4 gap to the core mean 82.3 ps, -5.8 ps after 4 buffers
  clock_retrim: clkbuf_band4 gap to the core mean -26.1 ps on the global route, -1 buffers
  clock_retrim: clkbuf_band3 gap to the core mean -23.2 ps on the global route, -1 buffers

From the global route's clock report (``top_5_1_grt.rpt``), in ps::

  corner group              pins      min     mean      max   spread
  slow   registers          1913    860.3    897.7    986.1    125.9
  slow   beyond partitions     28    896.0    899.9    901.9      5.9
  fast   registers          1913    550.4    578.1    646.6     96.2
  fast   beyond partitions     28    585.5    592.7    597.5     12.0

Results at global route
-----------------------

Both columns are timed the same way on the new views, by an OpenSTA session
of our own (``build/topdev/scratch/grtcheck.tcl``, not committed) on each
run's ``5_1_grt.odb`` after the clock trim, with global route parasitics and
the ``func`` SDC. Route 4's is ``build/wcs_top4``. The session is run as::

  DB=.../5_1_grt.odb ABSTRACT=build/topdev/abstract OUT=grt_route5.txt openroad -exit -threads 4 grtcheck.tcl

.. list-table::
   :header-rows: 1

   * - figure
     - route 4
     - route 5
   * - setup at SS, WNS and TNS (ps)
     - -427.7, -5,662
     - -68.6, -3,067
   * - hold at FF, WNS and TNS (ps)
     - -5.7, -25.9
     - +10.0, 0
   * - hold at FF from ``swap_cmd_*`` (ps)
     - -5.7
     - +11.5
   * - pins over the slew limit at SS
     - 411 (362 partition inputs)
     - 30 (1 partition input)
   * - worst slew at SS (ps)
     - 1,525 (``u_vrf0/scan_in[2]``)
     - 493 (``fill[1]`` clock gate SE)
   * - port registers beyond 45.45 ps, SS and FF
     - 14 and 14 of 37 (worst +70.2 ps)
     - 0 and 0 of 37 (worst +23.7 ps)
   * - global route overflow
     - 0
     - 0
   * - global route wire length (um)
     - 1,067,856
     - 1,085,384

The port registers counted here are the 37 on the paths from ``swap_cmd_*``
and to ``swap_st_*``, against the mean of all core registers. Sign-off counts
41 port registers, and the other four were not looked at.

The worst setup paths are now the drain data of ``u_vrf0`` and ``u_vrf1``
into the store SRAMs of the far row::

  setup slow: -68.6 ps at u_swap_store.bank[2].macro[1].u_sram.u_macro/wd_in[117] from u_vrf0/sw_out_data[117]
  setup slow: -63.0 ps at u_swap_store.bank[0].macro[0].u_sram.u_macro/ce_in from u_vrf1/sw_out_valid

The fill data into ``u_vrf3``, which read -282.6 ps on route 4's layout with
the new views, is no longer among them (``u_vrf3/sw_in_data[48]`` read -18.4 ps
after the tree).

First detailed route, extracted
-------------------------------

The same session read route 5's ``5_route.odb`` with its parasitics extracted
by the kit's rules (one SPEF for both corners), before any repair on the
routed top. Route 4's column is its final layout and SPEF, after its repair
round, timed on the new views.

.. list-table::
   :header-rows: 1

   * - figure
     - route 4, final
     - route 5, first route
   * - setup at SS, WNS and TNS (ps)
     - -282.6, -4,453
     - -142.2, -8,926
   * - hold at FF, WNS and TNS (ps)
     - -11.9, -141.6
     - -10.5, -225.7
   * - hold at FF from ``swap_cmd_*`` (ps)
     - -11.9
     - -2.2
   * - pins over the slew limit at SS
     - 460 (398 partition inputs)
     - 166 (2 partition inputs, 115 scan enable pins)
   * - port registers beyond 45.45 ps, SS and FF
     - 14 and 0 of 37 (worst +48.7 ps)
     - 0 and 0 of 37 (worst +34.0 ps)

::

  setup slow: -142.2 ps at u_swap_store.bank[2].macro[1].u_sram.u_macro/wd_in[37] from u_vrf0/sw_out_data[37]
  hold fast: -10.5 ps at u_vrf0/wb_data[245] from wb_data[245]

The worst setup is the drain data of ``u_vrf0`` into the far store row, which
now runs through the repeaters over ``u_vrf1`` (route 4's worst drain path
came from ``u_vrf2``). The worst hold is now a west input into ``u_vrf0``
rather than the swap command inputs. Neither was looked into further.

Two faults of the plan show in the slew list. Global route's timing repair
removed 20 repeaters, and ``u_vrf3/sw_in_data[16]`` is then driven straight
from the fill engine's inverter in the middle region (462 ps at the pin).
Where a cell of the top already stood within 25 um of a channel site, the
plan left that cell to drive the span over the partition, and the small
placement buffers there reach the repeater at the far face with up to 413 ps
after extraction (11 repeater inputs). Both want changes that were not run
here: ``SKIP_BUFFER_REMOVAL`` for the whole top (it is set for the final
variant only), and a repeater at every channel site whatever drives it.

What failed or was not checked
------------------------------

- The global route stage's own repair ran before the clock trim, with the
  partition branches 53 to 76 ps early against the core (the trim then added
  2 or 3 buffers to each). It found 1,020 hold misses on the drain data into
  the store SRAMs (worst -84 ps) and inserted 473 hold buffers. The top holds
  2,274 hold cells at global route against 872 after the tree. We expect many
  of them to be needless once the trim is made, and they sit on the drain
  paths whose setup now misses, but neither was measured. The trim belongs
  before that repair. This was not changed here.
- 27 of the 30 slew misses are SE pins of the scan enable tree (up to 493 ps).
  The SDC holds ``scan_en`` by case analysis, so only the placement stage
  repairs that net. ``u_vrf3/sw_in_data[23]`` misses its own limit by 5 ps.
- The first detailed route ended after 40.7 min at 8 threads with 4 M6
  spacing violations at the east face of ``u_vrf2`` (x = 282.07 um), all on
  ``net27951``. That net runs from ``place27957`` in channel 1 to
  ``place27956`` at the middle region's north face. Timing repair added both
  buffers after the repeater plan had run, so the net crosses ``u_vrf2``
  without a planned site, and its wire meets the partition's M6 at the edge. The repair round on the
  routed top, the second route, the final report and ``signoff run`` were not
  made, so no sign-off figure exists for route 5.
- The partition's new clock tree was not available. The tree scripts take the
  partition insertion from the view, and the run must be made again on the
  new views.
- Flat timing, the scan checks and the own checks were not run on route 5.
- No new check of the project was written, so there is no self-test case.
  The abstract stops if no input reaches a limit (the slew report was not
  read), and the repeater plan stops if a load has no timing pin. Neither
  was shown failing on a bad input.
