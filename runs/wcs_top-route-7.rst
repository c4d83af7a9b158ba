wcs_top route 7: the top's own clock structure
==============================================

Route 7 is the first top run on the project's own core tree
(``flow/wcs_top/clock_tree.tcl``, commit d81c058), on the views of partition
clock tree 5 (variant ``treefinal5``). The partition's new views made the
flow place the top again from the floorplan on; synthesis is route 6's. Work
folder ``build/wcs_top7``::

  make TOP_WORK=build/wcs_top7 VRF_GDS=.../treefinal5/6_final.gds \
    TOP_CORES=6 TOP_ROUTE_CORES=8 finish-top

Route 6 had the stock tree builder for the top's registers and a branch to
the partitions from the clock port: the top's registers spread over 104 ps
at SS, and the partitions came out up to 52 ps apart in flat timing (DR-10
failed), because their branches had no common structure and were balanced at
one corner only.

The tree
--------

A root at the ``clk`` pin drives a spine of four BUFx16f down the partition
pins' line to a hub in the middle of the middle region. Each partition pin
gets a branch of three BUFx12f from the hub; the top's 603 registers, 5 clock
gates (131 copies) and 8 store SRAMs get leaf drivers, 31 taps and a
five-level trunk, behind a chain of BUFx6f. The tree stage measured the
chain at 16.1 ps a buffer at SS and 8.2 ps at FF, while the partitions moved
with their own insertion (338.2 ps at SS, 211.7 ps at FF on the view), so no
chain length brings them together at both corners. The tree stage chose 16
chain buffers and trims of 4 and 3 buffers on the short branches
(``u_vrf1``, ``u_vrf2``) for the smallest offset at the worse corner::

  clock_tree: partitions from the top's register mean with no chain (slow, ps) u_vrf0 227.9 u_vrf1 184.9 u_vrf2 192.2 u_vrf3 235.1, chain step 16.1 ps
  clock_tree: partitions from the top's register mean with no chain (fast, ps) u_vrf0 156.9 u_vrf1 121.9 u_vrf2 128.3 u_vrf3 163.3, chain step 8.2 ps
  clock_tree: delay chain of 16 buffers, partition trims u_vrf0 0 u_vrf1 4 u_vrf2 3 u_vrf3 0, 32.9 ps predicted at the worse corner
  clock_tree: partitions from the top's register mean after trims (slow, ps) u_vrf0 -17.0 u_vrf1 2.5 u_vrf2 -13.0 u_vrf3 -16.9
  clock_tree: partitions from the top's register mean after trims (fast, ps) u_vrf0 28.2 u_vrf1 29.0 u_vrf2 20.1 u_vrf3 28.2

The 16 registers beyond the partitions (14 swap command registers in the
strip at the north edge, 2 phase registers in the channel between
``u_vrf2`` and ``u_vrf3``) are fed over the partitions from the trunk, one
and three levels above the taps. The tree builder made the ring tree from
the ring port and the ring gate's output, named for it; given the port
alone it had treated the gate as a macro and left its 242 registers on the
gate's bare output (variant ``clk2``, 1,018 ps of ring insertion).

At the tree stage (``top_4_cts.rpt``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - route 6
     - route 7
   * - top register spread, SS
     - 104.0 (flat, final)
     - 49.0
   * - store SRAM spread, SS
     - not read
     - 34.1
   * - registers beyond the partitions, SS
     - not read
     - 3.3
   * - ring register spread, SS
     - 26.4 (flat, final)
     - 27.0
   * - top register mean insertion, SS
     - 724.8 (flat, final)
     - 775.2

Trims on the global route and on the extracted route
----------------------------------------------------

The retrim on the global route (``clock_retrim.tcl``) balanced the register
trunk by moves and set the trims again at both corners; it took one chain
buffer out and one trim off ``u_vrf1``. Its first two attempts stopped with
``EST-0104``: a timing query and then ``insert_buffer`` after a buffer had
been taken out through the database. Every arrival is now read before the
first change, and every insertion comes before the first removal. The repair
round then set the trims once more on the extracted first route
(``route_clock_trim.tcl``), and that moved the partitions by up to 45 ps
against the global route's reading:

.. list-table::
   :header-rows: 1

   * - partitions from the top's register mean (ps)
     - SS
     - FF
   * - tree stage, after trims
     - -17.0 to +2.5
     - +20.1 to +29.0
   * - global route, before and after its trims
     - -51.1 to -18.4, then -37.4 to -18.0
     - +1.8 to +13.7, then +9.1 to +14.7
   * - extracted first route, before and after its trims
     - -15.1 to +6.4, then -16.0 to -3.8
     - +25.4 to +33.2, then +22.5 to +32.4

The four partitions stayed within 12 to 22 ps of each other at SS and 8 to
12 ps at FF at every step; the top's registers moved against all four. The
swap command registers in the north strip read 37 ps early on the global
route and 89.5 ps late on the extracted route, where their one trim buffer
came out and left them late; the trim now feeds such a leaf from higher up
the tree (commit a52c643, variant ``final2``: fed three buffers higher, not
routed).

After the repair the stock hold repair left 275 endpoints at up to -17.1 ps,
all on paths from the west input ports through their port buffer, with setup
to spare, and ``hold_pad.tcl`` put 540 BUFx2 cells in front of them. (That
round was started again with the pad once it was written; the first start
was stopped before its repair.)

Sign-off and flat timing
------------------------

Sign-off on the final layout (``signoff run`` on a copy of
``signoff/wcs_top.toml`` pointed at ``build/wcs_top7`` and partition variant
``treefinal5``, timing and layout groups, ``-j 4``, out folder
``build/signoff/wcs_top7``)::

  OPEN  slack        setup/func/SS: -0.029894 ns, u_vrf0/sw_out_data[65] to u_swap_store.bank[2].macro[0]...wd_in[65];
                     22 of 8946 endpoints; hold passes at SS, TT and FF (+3.4 ps)
  OPEN  electrical   slew/func/SS: 64 pins over; worst u_vrf0/issue_reg2[1] 0.2242 ns (at most 0.1477)
                     slew/func/FF: 77 pins over; worst u_swap_store.bank[0].address[0][6]$_DFF_P_/SE 0.3805 ns
  FAIL  clocks       nothing fails under the pending row wcs_top:clocks: remove the row
  PASS  placement, parasitics, corners, power, routing, constrained, sdc, ir (0.76%)

``clocks`` passes on its own items: port registers within 41.5 ps of their
mean (limit 45.45 ps; route 6: 50.4 ps) and register clock pins at 45.8 ps at
TT. It reads FAIL only because ``signoff/pending`` still holds route 6's row.
The slew pins at SS are west partition inputs behind a hold pad: a BUFx2
drives the partition's internal input load with a 224 ps edge against the
view's 148 ps limit, so the pads are BUFx4f from commit a52c643 on. The SE
pins of the store's address registers miss at TT and FF although the repair
round released ``scan_en``; that is not understood yet.

Flat timing (``make flat-timing`` with ``FLAT_DIR=build/wcs_top7/flat``, the
top's final netlist and SPEF and partition ``treefinal5``'s in each copy):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - top route 6 on clock tree 1
     - top route 7 on clock tree 5
   * - slow ``func`` setup WNS
     - -64.9
     - -33.9 (``u_vrf0`` drain data into store bank 2)
   * - slow ``func`` hold WNS
     - -54.1
     - +8.6
   * - fast ``func`` hold WNS
     - -57.4
     - -6.2 (7 endpoints, west inputs into ``u_vrf2``)
   * - partitions' I and O registers from the mean of all core registers, SS (DR-10)
     - -61.5 to +37.6
     - -39.0 to +20.2
   * - the same at FF
     - -59.5 to +41.7
     - -26.0 to +18.4
   * - top register skew, SS
     - 104.0
     - 64.8
   * - mean insertion, top registers and partitions, SS
     - 724.8 to 779.3
     - 756.0 to 769.4

DR-10 holds for the first time: every partition I and O register lies within
45.45 ps of the mean of all core registers at SS and at FF. The own clock
report (``make clock-report-top`` on this layout, ``build/checks-top7``)
finds 4 core tree pins over the SDC's 100 ps limit at SS, worst 113.2 ps at
``clkbuf_band3/A``: the inputs at the far end of the runs over a partition
(``clk_spine_2``, ``clkbuf_band3``, 117 um of M7 with no place for a
repeater) and two ends of the hub's net, which drove all five branches. The
ring tree passes (98.3 ps). Those nets now cross at twice M7's width and
the hub has one driver for each branch (top route 8).

Not run on this layout: DRC, LVS, equivalence, the bench, the scan checks.
The insertion delay (about 760 ps to the registers at SS) is far from the
target of about 450 ps: the partitions' own 338 ps, the spine of about
380 um from the north pin, and a chain that must match them.

Top route 8: hub drivers and wide M7 over the partitions
--------------------------------------------------------

Top route 8 is route 7's placement (copied into ``build/wcs_top8``) taken
from the tree stage to GDS with commit 0b8e130's tree: one BUFx16f at the
hub for each branch and for the chain, and a non-default rule of twice M7's
width and spacing on the 7 nets that cross a partition. Its repair round was
started again with BUFx4f hold pads once the first start had written its log
(the first start was stopped before its repair).

At the tree stage the outer and the inner partitions now match exactly
(``u_vrf0`` and ``u_vrf3`` -27.1 and -27.2 ps, ``u_vrf1`` and ``u_vrf2``
-15.0 ps at SS), the global route has no overflow, and on the final layout
the four partition clock pins lie within 4.1 ps of each other at SS and the
partitions' registers within 3.3 ps of each other's mean in flat timing.
Every spine, hub and branch pin is under 100 ps (worst 82.2 ps at SS, route
7: 113.2 ps). Flat timing (``build/wcs_top8/flat``): DR-10 -37.0 to +13.8 ps
at SS and -24.7 to +18.9 ps at FF, hold passes at both corners (+8.6 and
+3.3 ps), setup -40.5 ps.

Two things went wrong, and both are undone at commit 71e650f:

- On the extracted first route the swap command and phase registers read
  118 and 228 ps late, where the global route had them early, and the trim
  fed them from 4 and 13 buffers higher. On the final route the command
  registers came about 300 ps early (the top's registers spread 295 ps in
  flat timing) and the moved feeds had 134.6 and 241.5 ps of slew. Route 7
  and the clean run of d81c058 had signed those registers off within the
  port-register limit without such a change, so the extracted trim leaves
  them alone now.
- The BUFx4f hold pads gain 12.1 ps of hold for 29.7 ps of setup (the L
  flavour gained nothing), and three of them on each west input took setup
  to -42.7 ps on 280 endpoints at sign-off. BUFx2 pads are back.

Sign-off, timing and layout groups (``build/signoff/wcs_top8``)::

  OPEN  slack       setup/func/SS: -0.042662 ns, wb_data[220] to u_vrf0/wb_data[220]; 280 of 8946 endpoints;
                    hold passes at every corner
  OPEN  electrical  slew/func/SS: 61 pins over; worst fill[3].u_fill_engine.sw_in_data[210]$_DFF_P_/SE 0.4233 ns

The ring tree, made by the tree builder from the north pin, read 174.7 ps at
its root buffer's input (route 7: 98.3 ps): its root sits among the ring
registers in the middle region, about 380 um from the pin, on one net.

Variant ``final3``: leaves left alone on the extracted route
------------------------------------------------------------

Route 7's first route was taken once more through the repair round and the
second route with commit 71e650f's trims (the leaves beyond the partitions
left as the global route set them) and a BUFx4f as the last hold pad in
front of a partition pin (not committed). Sign-off, slack and electrical only
(``build/signoff/wcs_top7_final3``)::

  FAIL  slack       setup/func/SS: -0.040694 ns, u_vrf0/sw_out_data[65] to u_swap_store.bank[2].macro[0]...wd_in[65]; 43 endpoints
                    hold/func/FF: -0.059165 ns, swap_cmd_simd[1] to u_swap_ctrl.command_simd[1]$_DFF_P_/D; 13 endpoints
  FAIL  electrical  slew/func/SS: 70 pins over; worst u_swap_store.bank[0].address[0][6]$_DFF_P_/SE 0.4108 ns

Left alone, the swap command registers came late and their inputs missed
hold; with their one trim taken out (route 7 itself) they had signed off.
So the trim on the extracted route sets the leaves' trims again but no
longer moves their feed (commit after 71e650f), which is what route 7 and
the clean run of d81c058 ran. The strong last pad did not show a gain here
and was not kept.
