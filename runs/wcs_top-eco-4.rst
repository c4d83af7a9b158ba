wcs_top ECO 4: buffers at the drivers of long first nets, and slew repeaters
============================================================================

Top ECO 3 (``runs/wcs_top-eco-3.rst``) missed setup by 29.4 ps on the drain
data of ``u_vrf0`` bit 192 and ``u_vrf3`` bit 194 into the store, and left two
slew pins at each corner. Its first route had read +21.8 ps on bit 192: the
second route of the round took the net from the partition pin
``u_vrf0/sw_out_data[192]`` to its first buffer, 114 um away in the west
channel, a longer way (wire capacitance 13.6 -> 24.5 fF, extracted), the
view's clock-to-output arc grew from 663.3 to 671.4 ps and the buffer, on a
139 ps edge instead of 87 ps, from 65.9 to 99.6 ps: 51 ps lost on one net.
On bit 194 of ``u_vrf3`` the drain select gate ``_19785_`` (AO221x2) drove
24.6 fF to the next buffer on a 121 ps edge (125 ps, then 90 ps in that
buffer), and the round's setup repair left it so.

These trials add two steps to the round on the routed top ECO (variant
``final`` of ``eco/eco.mk``), each on the same databases as ECO 3 (frozen top
route 11, ``build/wcs_top12``; partition ECO 3, ``build/eco-dev3``; kit of
release 1.0's clean run), from the same first ECO route, which they copy
(``build/eco-top12`` into ``build/eco-top13``, ``-14`` and ``-15``)::

  make eco-top-final $(cat build/eco-top15.args)      # ECO_TOP_WORK=build/eco-top15 and the rest as ECO 3

- ``flow/common/pin_buffer.tcl``, ahead of the repair: a BUFx12f at each
  driver whose nearest load lies over 40 um away, for every partition output
  pin under 40 ps of setup on the first route, and for every logic cell (not
  a buffer, inverter or delay cell) on a setup path under the round's 15 ps
  margin. The buffer sits at the pin (a partition pin's: 1 um outside the
  partition) and drives all the loads; the round's legaliser places it.
- ``flow/common/slew_extracted.tcl`` with ``SLEW_EXTRACTED_REPEAT`` = 120 um:
  a net that the step buffers with one strong buffer at its driver takes a
  repeater halfway between the driver and its loads' centroid as well, where
  its farthest load lies over 120 um away.

Sign-off ran on a copy of ``signoff/wcs_top_eco.toml`` pointed at each
trial's databases, ``--only slack,clocks,electrical,ir,parasitics,corners,frozen
-j 4`` (out folders ``build/signoff/eco-top13``, ``-14``, ``-15``).

Trials
------

.. list-table::
   :header-rows: 1

   * - figure (updated rules)
     - ECO 3
     - 4a: partition pins only (``eco-top13``)
     - 4b: partition pins and logic cells (``eco-top14``)
     - 4c: 4b and slew repeaters (``eco-top15``)
   * - buffers at drivers
     - none
     - 53 partition pins
     - 53 partition pins, 44 cells
     - 53 partition pins, 44 cells; 29 repeaters halfway
   * - setup WNS at SS (ps)
     - -29.4 (6 endpoints)
     - -7.8 (5 endpoints, 27.1 in all), ``u_vrf3`` bit 194 through
       ``_19785_``
     - +1.4
     - -17.6 (5 endpoints, 48.4 in all), ``u_vrf0`` bit 192
   * - hold WNS at FF (ps)
     - +9.7
     - +10.1
     - +9.9
     - +9.9
   * - pins over the slew limit, SS / TT / FF
     - 2 / 2 / 2 (329.2 ps)
     - none
     - 2 / 2 / 2 (350.3 ps, ``_19650_/B1`` and ``_20896_/B1``)
     - none (worst 305.0 ps at SS)
   * - port registers, TT clock pins, IR, frozen items, corners
     - pass
     - pass (15.7 ps, 43.7 ps, 0.80%)
     - pass (15.8 ps, 43.6 ps, 0.80%)
     - pass (14.4 ps, 43.3 ps, 0.80%)
   * - changed instances (``eco_check`` before the route)
     - 4.70%
     - 4.80% (1,692)
     - 4.81% (1,696)
     - 4.86% (1,714: 892 added, 448 removed, 374 resized)
   * - flat slow ``func`` setup (ps)
     - -35.7
     - not run
     - -1.7 (3 endpoints, drain data of ``u_vrf0`` bits 17 and 192)
     - -21.5 (``u_vrf0`` bit 192), drain crossbar
   * - flat hold, fast ``func`` / ``shift`` (ps)
     - +2.5 / +2.5
     - not run
     - +2.5 / +2.5
     - +2.5 / +2.5
   * - DR-10 at SS / FF (ps, limit 45.45)
     - -39.1..+19.5 / -23.6..+20.5
     - not run
     - -39.0..+19.6 / -23.5..+20.4
     - -38.7..+19.1 / -23.9..+20.3

The two slew pins of 4b are the four fill select gates that a BUFx12f beside
store SRAM ``bank[1].macro[0]``'s output drives 180 um away (the round's slew
step had put that buffer there): 329.2 ps on ECO 3, under 320 ps on 4a and
350.3 ps on 4b, as the second route lays the net. 4c gives such nets a
repeater halfway.

Reading the worst path of 4c: the buffer at ``u_vrf0/sw_out_data[192]``
did what it was for (the view's arc 671.4 -> 647.3 ps at 2.9 fF, the buffer
21.5 ps), but the path gained only 11 ps over ECO 3: the wires between the
repeaters that the frozen top put on this path read as slow as the arc had
been. From the new buffer to ``place28699`` (112 um) the wire and that
buffer take 72.1 ps on a 13 ps edge, and from ``wire35703`` to ``place28698``
(153 um) 90.0 ps, against 44.5 ps for ``wire35703``, 34 um after
``place28699`` (the report gives a wire's delay and the next cell's as one
figure; they were not separated). The second route of the round lays
these few long nets of the drain path anew each time, and the three trials'
worst endpoints (-7.8, +1.4 and -17.6 ps) move with it more than with the
steps that differ between them.

A fourth trial, 4d (``build/eco-top16``), added repeaters halfway on the
long two-pin buffer nets of the setup paths under the 15 ps margin (nets
over 100 um, at most 25, the worst slack first; ``pin_buffer.tcl`` with
``ECO_TOP_PIN_BUFFER_MIDPOINT=100``, off by default). Its setup read
-19.8 ps on 3 endpoints, now the drain data of ``u_vrf0`` bit 49 into store
``bank[0].macro[0]``, with no slew pin, hold +10.0 ps at FF and 4.98% of
the instances changed (1,756: 920 added, 448 removed, 388 resized): the
worst endpoint moved to another bit rather than closing, and the budget was
all but spent, so the flow leaves this step off.

Result
------

The buffers at the drivers of long first nets take the top ECO's setup from
-29.4 ps to between +1.4 and -17.6 ps and its flat setup from -35.7 to
between -1.7 and -21.5 ps, and the repeaters take the slew pins to none;
none of the four trials passes every timing item. The flow keeps both steps
of 4c and leaves 4d's repeaters off. What is left is the wire delay of the drain path's long nets between
the frozen top's repeaters, which each second route of the round sets anew
because it takes up and routes every signal net again: a step that keeps
the first route's wires on nets that the round did not change, or that
holds these nets to the upper layers, is the next attempt. The changed
instances stand at 4.86% of the 5% budget.

Not run on these trials: DRC, LVS, equivalence, the bench and the rest of
sign-off.
