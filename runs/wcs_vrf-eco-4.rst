wcs_vrf ECO 4: the kit-update ECO of partition route 5
=====================================================

The partition's kit-update ECO on partition route 5
(``runs/wcs_vrf-route-5.rst``), with the flow of commit 7dc1534:
``make eco-vrf-views`` at 4 threads in ``build/eco/wcs_vrf`` from 04:06 to
06:37 on 2026-12-30.

* replacement and first repair (variant ``margin``): setup -8.63 ps after
  the replacement, +32.93 ps after the repair (51 new or resized cells),
  then route, fill and GDS (first route 64 min);
* repair round on the extracted first route with the updated rules
  (variant ``final``): setup +16.47 ps and hold +1.75 ps before it, 7 slew
  pins on 3 nets buffered (4 buffers, 1 of them halfway), one register
  moved 1.2 um toward its clock gate copy (73.3 ps at its clock pin), 86
  new or resized cells; second route 62 min.

``make eco-check``: no banned cell left, 312 of 26,807 instances changed
(1.16%; 231 added, 64 removed, 16 resized, 1 moved only), limit 5%.

``make clock-report-vrf-eco``: no tree pin over 100 ps at any mode and
corner; worst 73.0 ps at SS and 52.6 ps at FF (a register clock pin of the
swap-in buffer). Release 1.2's partition ECO had read 105.1 ps at two clock
gate copies.

``signoff run signoff/wcs_vrf_eco.toml -j 6 --record`` from 06:38 to 07:08::

  SIGNOFF PASS wcs_vrf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +19.0 ps at SS (issue register into the swap engine's reservation),
hold +3.5 ps at FF, no slew pin (worst 309.7 ps), TT clock pins 58.4 ps,
port registers within 42.0 ps of the mean at SS, IR drop 0.85%, frozen
items unchanged (ports, pins, pin order, outline, clock tree), DRC, LVS and
equivalence pass.

Second build
------------

The build folder of the first build was lost with its machine. On the
second build of partition route 5 (``runs/wcs_vrf-route-5.rst``), ``make
eco-vrf-views`` ran again at 4 threads from the committed files (commit
34023d0), from 21:09 to 23:47 on 2026-12-30. Each step printed the same
figures as the first build: setup -8.63 ps after the replacement and
+32.93 ps after the first repair; on the extracted first route 4 slew
buffers (1 of them halfway) on 3 nets, the same register moved 1.2 um
toward its clock gate copy (73.3 ps at its clock pin), 86 new or resized
cells; TNS 0 in the final report. ``make eco-check`` passes on it again
(312 changed, 1.16%, no banned cell). Its sign-off and clock report were
not run again on the second build.
