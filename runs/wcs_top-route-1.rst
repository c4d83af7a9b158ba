wcs_top route 1: clock tree, route and GDS on the routed partition's views
==========================================================================

This is the first run of the top past placement. The partition views now come
from the routed partition and its SPEF, and the top goes through its own clock
tree stage, global route, detailed route, fill, final report and GDS::

  make abstract-vrf-top
  make finish-top

``finish-top`` runs ``cts-top``, ``grt-top`` and ``route-top`` in turn, the tree
and route stages with a hold margin of 10 ps (``TOP_HOLD_MARGIN``) and the
route stages on 6 threads. The clock arrivals and the slack at each corner
below come from ``flow/wcs_top/stage_report.tcl``, which reads the global
route or the final SPEF once for each corner. Route 1 ran on the views of
partition route 2. The same flow was then run again on partition route 4 with
the trims of the partition clock set again on the global route (route 3 here).
Route 2, the run on partition route 4 without that step, has a record of its
own.

Partition views
---------------

Each view is written in a session of its own from ``6_final.odb`` and
``6_final.spef``, with the SDC read with ``::clock_tree_built`` set and its port
drivers left out. The partition's tree now shows as the clock tree paths of
``clk``::

  [INFO FLW-0913] Abstract slow: clock tree paths 300.0 and 491.3 ps (min and max, rising)
  [INFO FLW-0913] Abstract fast: clock tree paths 183.6 and 336.9 ps (min and max, rising)

Partition route 4 gives 312.5 and 583.0 ps at SS, and 187.3 and 418.4 ps at FF.
We balance to the midpoint of the two paths, which stands for the partition's
mean register.

Clock tree
----------

On a scratch copy, the stock tree builder put the four partition pins on its
macro tree and delayed the top's registers to the view's latest register
(491 ps), not its mean. The partitions' mean registers then came about 120 ps
ahead of the top's (1,009 ps at SS).

``cts_prepare.tcl`` therefore takes the 8 SRAM pins and the 4 partition pins off
the clock net, and the builder makes the tree of the top's registers and
clock gates alone. ``cts_finish.tcl`` then

* gives each SRAM a BUFx12 leaf of its own beside its clock pin, fed from the
  net that feeds the nearest ungated leaf buffer. Hung straight on the nearest
  leaf net, one SRAM pin was 94 um away and came 200 ps after the mean
  register;
* builds the partition branch, a trunk from a buffer at the clock port down
  the line of the four pins (all at x = 223 um), with repeaters every 150 um
  or less and a leaf buffer in front of each pin;
* delays the whole core tree by BUFx12 stages at the port until the latest
  partition is met, then adds stages in front of each earlier partition pin::

    cts_finish: partition gaps before balancing (ps, slow) u_vrf0/clk -379.0 u_vrf1/clk -348.5 u_vrf2/clk -192.3 u_vrf3/clk -122.6
    cts_finish: partition gaps after balancing (ps, slow) u_vrf0/clk 6.6 u_vrf1/clk -6.9 u_vrf2/clk -6.1 u_vrf3/clk -3.0

It took 18 stages on the core tree and 27 in front of the partitions. The SDC
is then read again and timing repaired with the HB delay cells freed, as in the
partition. The ring tree was left to the builder (313 registers, 3 delay
buffers).

.. list-table:: Clock latency after the tree stage, route 1 (ps, midway between early and late)
   :header-rows: 1

   * - group
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - top registers (1,917)
     - 837.3
     - 104.6
     - 532.5
     - 86.0
   * - store SRAM pins (8)
     - 870.0
     - 95.6
     - 555.3
     - 73.8
   * - partition pin plus view midpoint (4)
     - 840.1
     - 15.6
     - 547.4
     - 24.7
   * - ring registers (313)
     - 360.8
     - 18.2
     - 227.0
     - 12.1

The balance is made at SS. At FF the partitions come up to 25 ps after the
top's registers.

Global route and the trims
--------------------------

Global route was clean in both runs (overflow 0, M7 at 16%, 1,064 mm of wire in
route 1), with the M8 setting of place record 04. On the global route's
parasitics the partitions came up to 45 ps late in route 1, so
``clock_retrim.tcl`` now follows ``grt`` once for each new global route. It
measures the gaps again, removes or adds whole stages and routes the changed
nets incrementally. On a copy of route 1 it took out 4 stages and left the four
partitions within 9 ps. In route 3 it took out one stage::

  clock_retrim: partition gaps on the global route (ps, slow) u_vrf0 -7.8 u_vrf1 -2.7 u_vrf2 -21.9 u_vrf3 -4.8, buffer step 25.7 ps
  clock_retrim: partition gaps after (ps, slow) u_vrf0 -7.8 u_vrf1 -2.7 u_vrf2 0.2 u_vrf3 -4.8

Hold repair added 386 cells at the tree stage of route 1, with the HB delay
cells free, and 640 at its global route, where the platform's dont-use list
bars them again. Route 3 added 423 and 107.

Detailed route and finish
-------------------------

Route 1 converged to no violation in 36 min (13,307, 2,956, 2,550, 143, 12,
then 0). Route 3 kept two shorts on M6 against the obstruction of ``u_vrf2``,
on a repeater net of the ``u_vrf3`` drain bus in the east strip (``net25162``
at x = 282.04 um), through all 64 iterations in 42 min. The final report ran
its IR analysis with M8 and M9 resistances from ``final_report_rc.tcl``, and
the GDS merge found no orphan cell, with the partition's GDS merged and the
store SRAMs left empty.

Extracted, the partition branch is late again. The trunk nets carry about the
capacitance that was estimated (0.12 fF/um on M7, 0.16 on M5), so the cause
lies elsewhere and was not found.

.. list-table:: Partition pin plus view midpoint against the mean top register, SS (ps)
   :header-rows: 1

   * - run and stage
     - u_vrf0
     - u_vrf1
     - u_vrf2
     - u_vrf3
   * - route 1, tree
     - -7.8
     - +5.8
     - +7.7
     - +5.5
   * - route 1, global route
     - +18.7
     - +45.2
     - +31.3
     - +0.6
   * - route 1, extracted
     - +16.7
     - +46.8
     - +31.2
     - +14.7
   * - route 3, global route after the trims
     - +7.8
     - +2.7
     - -0.2
     - +4.8
   * - route 3, extracted
     - +64.6
     - +63.5
     - +33.1
     - +16.4

Results
-------

.. list-table:: Slack by stage (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - run and stage
     - parasitics
     - setup WNS / TNS
     - hold WNS / TNS
     - instances without fill
   * - route 1, after placement repair
     - placement, ideal clocks
     - +0.4 / 0
     - not read (658 hold buffers added)
     - not read
   * - route 1, tree
     - placement, clock wires on M5
     - -45.6 / -254.4
     - -43.3 / -95.6
     - 45,237
   * - route 1, global route
     - global route
     - -17.2 / -52.9
     - -4.4 / -4.4
     - 45,926
   * - route 1, final
     - RCX, one SPEF a corner
     - -46.3 / -1,279.6
     - -14.6 / -56.7
     - 45,926
   * - route 3, tree
     - placement, clock wires on M5
     - -104.1 / -404.0
     - -37.4 / -166.4
     - 44,599
   * - route 3, global route after the trims
     - global route
     - -163.8 / -516.9
     - -43.9 / -165.8
     - 44,819
   * - route 3, final
     - RCX, one SPEF a corner
     - -108.4 / -9,552.1
     - -34.9 / -3,825.3
     - 44,819

Hold at SS stays met except in route 3's final (-4.6 ps). The worst setup
paths of route 1's final are drain paths into the store (``wd_in``), where the
partitions launch 15 to 47 ps late. In route 3 the scan inputs of ``u_vrf0``
and ``u_vrf1`` miss by up to 178 ps at global route. The worst of them,
``scan_in[7]`` of ``u_vrf0``, ends in one net of 58 fF from the middle region to
the pin, with 279 ps of wire delay and an 839 ps slew at the pin (SS)::

     1   58.3   21.6   84.0 1305.8 v place26797/Y (BUFx12f_ASAP7_75t_SL)
               839.4  279.1 1584.9 v u_vrf0/scan_in[7] (wcs_vrf)

Route 3's final misses on the drain paths again (-108.4 ps) and on hold at the
write-back inputs of ``u_vrf0`` (-34.9 ps), the partition that comes 99 ps
late at FF.

Sign-off's timing group on route 3 (``signoff run signoff/wcs_top.toml --only
timing -j 4``, 9 min) agrees with the final report. It reads setup -108.5 ps at
SS from ``u_vrf0/sw_out_data[69]`` into bank 0, hold -35.9 ps at FF at
``u_vrf0/wb_data[245]``, a mean register arrival of 842 ps at SS, port
registers up to 142 ps from it and 7 register clock pins over the 60 ps slew
limit at TT.

From the tree to the GDS, route 1 took 64 min and route 3 69 min, 36 and 42 of
them in detailed route.

Not done or not checked
-----------------------

* No repair after the detailed route. Setup, hold and 116 (route 1) or 166
  (route 3) data pins over the slew limit stay in the final report.
* The partition branch is balanced on estimates and lands 15 to 65 ps late once
  extracted. Trimming it on the extracted route, or routing the trunk on M7
  under a rule of its own, was not tried.
* At FF the partitions come up to 99 ps after the top's registers, since the
  balance is made at SS only.
* Route 3's two M6 shorts were not repaired.
* The last repeater of ``u_vrf0/scan_in[7]`` stands in the middle region,
  240 um from the pin, across ``u_vrf1``. A repeater in the channel between the
  two partitions was not tried, and the other scan inputs were not traced.
* The stock report of ``report_clock_skew`` counts the partition pins as sinks
  and reads 550 ps, so the register spread above is the figure to use.
