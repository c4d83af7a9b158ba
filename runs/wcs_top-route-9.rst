wcs_top route 9: the mended repair round and a ring spine
==========================================================

Top route 8 (``runs/wcs_top-route-7.rst``) left the top with setup on the
drain data into the store, a hold miss on the swap command inputs at FF,
scan-enable and partition-input slew, and a ring tree whose root net read
174.7 ps. These runs take route 8's placement (``build/wcs_top8``, the
placement of route 7) through the repair round as mended for the partition
(``runs/wcs_vrf-clock-tree-1.rst``, last section) and, in route 9, through
the tree stage again with a spine for the ring clock. Every run is on the
views of partition clock tree 5 (variant ``treefinal5``).

.. list-table::
   :header-rows: 1

   * - run
     - start
     - what changed
     - command
   * - ``final5``
     - route 8's first route
     - the round bars ``DONT_USE_CELLS``; extracted slew misses buffered
       (``BUFx4f``); endpoint pads with a ``BUFx4f`` last in front of a
       partition pin
     - ``make TOP_WORK=build/wcs_top8 TOP_FINAL_VARIANT=final5 .../final5/6_final.gds``, 4 threads
   * - route 9
     - route 8's placement, from the tree stage
     - ring root at the ``ring_clk`` pin and a buffer in each band on the way
       down (commit 2036fec), round as ``final5``
     - ``make TOP_WORK=build/wcs_top9 finish-top``, 6 threads
   * - ``final6``
     - route 8's first route
     - as ``final5``, and a ``BUFx12f`` next to a lone driver, nets over
       272 ps buffered, input paths padded to 15 ps
     - ``make TOP_WORK=build/wcs_top8 TOP_FINAL_VARIANT=final6 ...``, 4 threads
   * - route 9 ``final2``
     - route 9's first route
     - the round of commit 598ed0f: as ``final6``, and slew groups bounded
       in span as well as loads
     - ``make TOP_WORK=build/wcs_top9 TOP_FINAL_VARIANT=final2 ...``, 6 threads

Sign-off ran on copies of ``signoff/wcs_top.toml`` pointed at each layout
(timing and layout groups, ``-j 4``, out folders
``build/signoff/wcs_top8_final5``, ``build/signoff/wcs_top9``,
``build/signoff/wcs_top8_final6`` and ``build/signoff/wcs_top9_final2``),
the own clock report with ``make clock-report-top`` (``build/checks-top8f5``,
``build/checks-top9``, ``build/checks-top9f2``), and flat timing with ``make
flat-timing`` (``build/wcs_top9/flat`` and ``build/wcs_top9/flat2``,
partition ``treefinal5``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 7
     - ``final5``
     - route 9
     - route 9 ``final2``
   * - setup WNS at SS (ps)
     - -29.9 (22 endpoints)
     - -70.6 (58)
     - -54.5 (23)
     - -23.1 (20)
   * - hold WNS (ps)
     - passes
     - -2.7 at FF (2, ``swap_cmd_simd``)
     - passes (+1.5 at FF)
     - passes (+1.1 at FF)
   * - pins over the 320 ps slew limit, SS / TT / FF
     - 64 / not read / 77
     - 21 / 13 / 12
     - 16 / 15 / 15
     - 4 / 2 / 2 (328.2 ps)
   * - port registers from their mean, SS (ps)
     - 41.5
     - 30.0
     - 35.6
     - 35.5
   * - register clock pins at TT, worst (ps, limit 60)
     - 45.8
     - 45.8
     - 44.8
     - 45.4
   * - own clock report, worst tree pin at SS (ps, limit 100)
     - 113.2 (4 core pins over)
     - core 82.2, ring root 175.0 (2 pins over)
     - core 80.6, ring 84.6 (passes)
     - core 80.5, ring 85.0 (passes)
   * - flat timing, slow ``func`` setup / fast ``func`` hold (ps)
     - -33.9 / -6.2
     - not run
     - -58.0 / -4.0 (7 endpoints)
     - -27.3 / -1.9 (``shift`` -5.6)
   * - partitions' I and O registers from the core mean, SS / FF (DR-10, ps)
     - -39.0..+20.2 / -26.0..+18.4
     - not run
     - -40.8..+22.1 / -23.3..+16.5
     - -40.6..+20.2 / -24.1..+17.1
   * - mean register insertion at SS (ps)
     - about 760
     - 778.9
     - 796.8
     - 796.4
   * - static IR drop, worst rail
     - 0.76%
     - 0.76%
     - 0.76%
     - 0.77%

The ring spine works: the own clock report passes on every mode and corner
for the first time on a top layout, with the ring tree at 84.6 ps at its
worst pin (``ring_spine_2/A``) and its 313 registers 231.0 to 330.6 ps after
``ring_clk`` at SS.

The round's slew buffering cleared the scan-enable pins (route 7: 38 of them
in the fill engines at up to 359 ps): what is left at SS is the store's
write-data selects, ``AO221`` gates whose ``B1`` input is driven by a
``BUFx4f`` that the round put next to a lone driver and that still drives
four loads across the store (``_19427_/B1`` at 391.4 ps on route 9). The
same slow edge is the setup miss: on route 9's worst path the ``AO221``
takes 244.9 ps with a 352 ps edge at its input::

  4   32.6012    0.0954    0.0228    1.1911 ^ slew_drive35812/Y (BUFx4f_ASAP7_75t_L)
  1    3.6359    0.0490    0.2449    1.4360 ^ _20445_/Y (AO221x2_ASAP7_75t_R)

Hence ``final6`` puts a ``BUFx12f`` next to a lone driver instead.

``final6`` took the same first route as ``final5`` with a ``BUFx12f`` next
to each lone driver, every net over 272 ps buffered (108 nets, 210 buffers)
and input paths padded to 15 ps (1,590 pad cells). It cleared most slew pins
and lost setup (``build/signoff/wcs_top8_final6``)::

  FAIL  electrical  slew/func/SS: 9 pins over; worst place27146/A 0.4366 ns (at most 0.32)
  FAIL  slack       setup/func/SS: -0.091404 ns, u_vrf0/sw_out_data[45] to u_swap_store.bank[2].macro[0]...wd_in[45]; 89 of 8946 endpoints
                    hold/func/FF: -0.002971 ns, swap_cmd_simd[1] to u_swap_ctrl.command_simd[1]$_DFF_P_/D; 2 endpoints

On its worst path the ``BUFx12f`` drives the run over ``u_vrf1`` with a
10.9 ps edge, and the run still takes 190.8 ps to the repeater on its far
side, as the ``BUFx4f`` of ``final5`` took 186.6 ps: the delay is in the
wire, not in its driver. The 15 ps pad margin did not clear the command
inputs, which read 3.0 ps short at FF after the second route.

Route 9's first route through the round of commit 598ed0f (variant
``final2``) is the best top layout so far: setup -23.1 ps at SS on 20
endpoints (drain data from ``u_vrf0`` into store bank 0), hold passes at
every corner, 4 pins over the slew limit at SS, the worst at 328.2 ps, and
the own clock report passes. The round put 213 buffers on 95 nets over
272 ps and 1,540 pad cells, with a ``BUFx4f`` last in front of 575
partition pins. Setup here moved the other way from route 8's placement
(``final6``, -91.4 ps), so the round's settings do not explain the drain
paths alone; the runs over the partitions stay the long part of them.

Not run on these layouts: DRC, LVS, equivalence, the bench, the scan checks
and the rest of sign-off; no top layout has yet been built on the views of
partition variant ``treefinal12``.

A top run on the views of partition ``treefinal12`` (``build/wcs_top10``,
route 8's placement from the tree stage, the round of commit 598ed0f)
stopped in the repair round at first: the endpoint pad measured its first
cell on a partition scan input, which has no setup check in ``func`` and
reads an infinite setup slack, and the difference of two infinities stopped
the script. The pad now measures its cells on pins with a setup check only
(commit 3dae33d), and the round was run again from the same first route.
Sign-off (``build/signoff/wcs_top10``), the own clock report
(``build/checks-top10``) and flat timing with ``treefinal12``'s netlist and
SPEF (``build/wcs_top10/flat``):

.. list-table::
   :header-rows: 1

   * - figure
     - route 9 ``final2`` on ``treefinal5``
     - ``wcs_top10`` on ``treefinal12``
   * - setup WNS at SS (ps)
     - -23.1 (20 endpoints)
     - -77.0 (32 endpoints, drain data from ``u_vrf0``)
   * - hold WNS (ps)
     - +1.1 at FF
     - -1.2 at FF (1 endpoint, ``swap_cmd_simd[1]``)
   * - pins over the slew limit, SS / TT / FF
     - 4 / 2 / 2
     - 10 / 7 / 44
   * - ``clocks`` group, IR
     - pass, 0.77%
     - pass, pass
   * - own clock report
     - passes (core 80.5, ring 85.0 ps)
     - passes (core 80.3, ring 87.9 ps)
   * - flat slow ``func`` setup / fast ``func`` and ``shift`` hold (ps)
     - -27.3 / -1.9 and -5.6
     - -80.6 / -1.2 and -2.7
   * - DR-10 at SS / FF (ps)
     - -40.6..+20.2 / -24.1..+17.1
     - -41.2..+20.7 / -22.9..+16.9

The same placement, tree script and round give -23.1 ps on one first route
and -77.0 ps on the next, and route 8's first route gave -70.6 and -91.4 ps:
the drain paths' setup moves by some 70 ps with the route over the
partitions, which is where their time goes. Of the 44 FF slew pins of
``wcs_top10``, 37 are scan-enable pins of the fill engines just over the
limit (up to 326 ps) that read under it at SS; scan-enable pins that miss at
FF and not at SS were seen on route 7 too, and are not understood.
