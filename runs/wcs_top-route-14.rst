wcs_top route 14: the top laid out on partition route 5's views
===============================================================

Top route 14 is the top laid out from synthesis on the views of partition
route 5 (``runs/wcs_vrf-route-5.rst``), with the flow of commit 7dc1534
(the clock sink move and the long-net buffering in its repair round):
``make finish-top`` in ``build/wcs_top`` from 04:06 to 07:51 on
2026-12-30, 4 threads to global route and 8 for routing.

* global route: overflow 0; first detailed route 71 min;
* repair round on the extracted first route: before it setup -66.93 ps,
  hold -35.56 ps; 694 pins over the limit on 62 nets and 191 long nets
  over 200 ps buffered (548 buffers, 198 of them halfway); no register
  clock pin over 72 ps, so no register moved; 1,815 new or resized cells;
* threshold swaps on the second route: setup -9.57 -> +9.16 ps, then
  +29.34 ps with the ECO margin, hold +2.80 ps at FF in the flow's report,
  no pin over the slew limit; final report setup +28.86 ps, TNS 0.

Not run on this layout yet: the whole sign-off, the own checks of the top
(flat timing, clock report, targets, scan), the top's ECO and its sign-off.

Second build
------------

The build folder of the first build was lost with its machine. ``make
finish-top`` ran again from the committed files (commit 34023d0) on the
second build of partition route 5's views, at the same thread counts,
from 21:09 on 2026-12-30: placement and tree by 21:53, global route by
22:02, first detailed route from 22:07, and its repair round by 23:26 with
the same figures as the first build (setup -66.93 ps, TNS -814.06 ps and
hold -35.56 ps before it, 694 pins over the limit on 62 nets, 1,815 new or
resized cells). The second detailed route was still running at 00:15 and
had not reached the GDS when these results were written, so this build has
no final figure and nothing of it is signed off.
