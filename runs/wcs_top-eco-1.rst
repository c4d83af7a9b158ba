wcs_top ECO 1: the kit update on top route 6
=============================================

The kit update bans every XOR, XNOR, majority and adder cell and raises M2 to
M7 capacitance by 10% (the plan, section Kit update). The partition's ECO
(record "wcs_vrf ECO 1") already runs on its routed database; this run takes
the same ECO to the top. The stages work on a copy of the frozen top and the
updated platform (``build/kit/asap7``), in ``build/eco/wcs_top``. Development
ran on top route 6 (``build/wcs_top6``, variant ``final``), with the partition
views that route 6 was built on: ``build/wcs_top6/abstract``, written from
partition clock tree 1 (variant ``treefinal``), and that variant's GDS. The
partition ECO's own views were not used. The defaults in ``eco/eco.mk`` point
at ``build/wcs_top`` and its abstract, and the closing databases take their
place through ``ECO_TOP_FROZEN``, ``ECO_TOP_VIEWS`` and ``ECO_TOP_VRF_GDS``::

  make eco-top eco-top-check-selftest ECO_TOP_VARIANT=route6 \
    ECO_TOP_FROZEN=build/wcs_top6/results/asap7/wcs_top/final/6_final.odb \
    ECO_TOP_VIEWS=$PWD/build/wcs_top6/abstract \
    ECO_TOP_VRF_GDS=$PWD/build/wcs_vrf/results/asap7/wcs_vrf/treefinal/6_final.gds
  signoff run signoff/wcs_top_eco.toml --out build/eco/signoff-top --only timing,frozen,layout \
    -D frozen=build/wcs_top6/results/asap7/wcs_top -D eco=build/eco/wcs_top/results/asap7/wcs_top/route6 \
    -D views=build/wcs_top6/abstract -D vrf_gds=build/wcs_vrf/results/asap7/wcs_vrf/treefinal/6_final.gds

The stages each write a database in ``results/asap7/wcs_top/route6``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - read the frozen database, extract with the new rules
     - ``eco_read.tcl`` (the partition's)
     - ``1_eco_read.odb``
   * - replace the banned cells, legalise the new ones
     - ``eco_top_replace.tcl``
     - ``2_eco_replace.odb``
   * - repair, legalise, global route of the changed nets, take up all wires;
       then ``eco-top-check`` on the result
     - ``eco_top_repair.tcl``
     - ``5_1_grt.odb``
   * - detailed route, fill, final report, GDS (stock stages)
     - ORFS
     - ``6_final.odb``, ``6_final.gds``

Replacement
-----------

The top held 448 banned cells, the same as route 4. Each became one AND-OR
gate of the same function and Vt, in the partition's forms: ``AO22`` for XOR2
and XNOR2 on both polarities of each input, ``AO222x2`` for the majority. From
``2_eco_replace.log``::

  eco replace:  123 XOR2x2_ASAP7_75t_R to AO22x2_ASAP7_75t_R
  eco replace:  173 XNOR2x2_ASAP7_75t_R to AO22x2_ASAP7_75t_R
  eco replace:   61 XOR2x2_ASAP7_75t_L to AO22x2_ASAP7_75t_L
  eco replace:   33 XNOR2x2_ASAP7_75t_L to AO22x2_ASAP7_75t_L
  eco replace:   33 XOR2x2_ASAP7_75t_SL to AO22x2_ASAP7_75t_SL
  eco replace:   16 XNOR2x2_ASAP7_75t_SL to AO22x2_ASAP7_75t_SL
  eco replace:    4 XNOR2x1_ASAP7_75t_SL to AO22x1_ASAP7_75t_SL
  eco replace:    1 XOR2x1_ASAP7_75t_SL to AO22x1_ASAP7_75t_SL
  eco replace:    4 MAJx2_ASAP7_75t_R to AO222x2_ASAP7_75t_R
  eco replace: 448 banned cells replaced by 448 gates, 888 complements taken: 542 from an inverter
    on the net, 205 from elsewhere on its buffer tree, 141 from new inverters
  eco replace: 589 new cells, 4 gates moved off the banned cell's place by legalisation,
    1166 nets on them to be routed again

The top's script differs from the partition's in where it looks for a
complement. Most inputs of the context table's comparators are leaves of the
buffer trees that fan each wave bit out to the 16 entries, and every net of
such a tree carries the same value. So an inverter anywhere on the tree, or a
buffered copy of its output, gives the complement, provided one of its pins
lies within 20 um of the banned cell. Hold buffers and HB delay cells end a
tree, so that no complement bypasses a hold delay. The record "Kit update: the
updated platform and the size of the ECO" priced 206 new inverters with the
search on the net alone; the tree search needs 141. The four gates that moved
are the ``AO222x2``, as in the partition.

Repair
------

With the new rules the frozen top misses setup by 90.0 ps (-61.1 ps at
sign-off with the kit's rules) and hold by 51.3 ps at the fast corner. The
worst setup path is the drain data from ``u_vrf0`` into the far store row, as
in route 6, and the worst hold paths are the ``wb_data`` inputs into
``u_vrf0`` and ``u_vrf1``. The replacement leaves both nearly unchanged
(-90.26 ps, -51.35 ps), and after it and the slew repair 778 endpoints miss
setup.

The 5% allows 1,641 changed instances on route 6, and the replacement takes
1,037, so the repair may change about 600. A setup repair over all 778 failing
endpoints changed 773 cells (1,152 resizing moves), so setup is repaired on
the worst 5% of them
(38 endpoints) without the resizer's last-gasp pass, with 0.15% of the
instances for buffers in each of setup and hold::

  [INFO RSZ-0038] Inserted 26 buffers in 22 nets.
  [INFO RSZ-0099] Repairing 38 out of 778 (5.00%) violating endpoints...
  [INFO RSZ-0051] Resized 366 instances: 29 up, 0 up match, 0 down, 337 VT
  [INFO RSZ-0032] Inserted 17 hold buffers.
  eco repaired: setup WNS -89.36 ps, TNS -6453.77 ps, hold WNS -51.35 ps, 79 slew and 0 capacitance violations
  eco repair: 372 new or resized cells, 713 nets on them to be routed again

Most of the resizing (288 of 366, nearly all of it Vt swaps) came in the
resizer's closing step, after the passes on the 38 endpoints. In its own view
the repair brought the setup TNS from -16.3 ns to -6.5 ns
and the slew misses from 128 to 79, with no gain on the worst path. The hold
misses on the ``wb_data`` inputs, which are the frozen design's, stayed
(``RSZ-0064``, unable to repair within the 10 ps margin).

Routing
-------

The global route runs as in the partition, on the nets without wires (1,839
nets, 64.6 mm, no overflow), with the top's layer hooks around it, so that M8
is open at zero capacity and M7 stays free over the partitions; no guide lies
on M8. Every signal wire is then taken up and the stock detailed route lays
all nets again along their guides, as the top's own repair round does.

An incremental global route was tried first and given up. With the route
started before the repair, a net changed after the parasitics were read
stopped the resizer (``EST-0104``), and once the nets were marked before the
extraction, 139 nets of the new inverters ended without a guide: each
inverter sits next to its gate, within one routing tile, and an incremental
global route leaves such local nets out. An incremental detailed route, with
the untouched wires kept, was not tried at the top. In the partition's ECO it broke 951 nets that no change
had reached (record "wcs_vrf ECO 1"), and the repair round on the routed
design lays every net again for the same reason.

The detailed route converged in 7 passes (12,964, 3,085, 2,549, 215, 15, 4,
0 violations) in 48 min 17 s on 4 threads, with 992.3 mm of wire and 350,137
vias (route 6: 990.5 mm, 344,893). M7 carries 208.7 mm (route 6: 208.8 mm) and
M8 none. Sign-off's ``routing`` passes, and the kit has no antenna rules.

Changed instances
-----------------

``make eco-top-check`` runs the partition's ``eco_check.tcl`` on the top
(fill, decap and taps left out, a change of function counted as removed and
added), then ``make count-changes`` for the macros, the partitions and the
ports. It also runs on ``5_1_grt.odb`` at the end of the repair stage, and a
repaired database over the limit is renamed ``5_1_grt-over.odb``, so that no
route starts from it.

.. list-table::
   :header-rows: 1

   * - figure
     - after the repair (``5_1_grt.odb``)
     - routed (``6_final.odb``)
   * - banned cells left
     - 0
     - 0
   * - added / removed / resized / moved
     - 636 / 448 / 307 / 0
     - 636 / 448 / 307 / 0
   * - changed, of 32,834 instances
     - 1,391 (4.24%)
     - 1,391 (4.24%)
   * - ``count-changes``, taps counted, of 50,550
     - 2.75%
     - 2.75%
   * - macros, partitions and 4,386 ports moved
     - none
     - none

The 636 added cells are the 448 gates, 141 inverters, 26 buffers of the slew
repair, 3 buffers and 1 clone of the setup repair and 17 hold buffers. Route 6
counts 32,834 instances where route 4 counted 27,168, because of its
repeaters, so the budget is 1,641 changed instances and 250 are left.
Sign-off's own counts are 636 / 448 / 307 / 3 (``eco_changed_pct`` 4.22%);
it counts three cells as moved where ``eco-check`` counts none, as in the
partition, and we have not looked at which.

``make eco-top-check-selftest`` fails the frozen top itself (448 banned cells
left, 0.00% changed) and a copy of it in which every banned cell is replaced
in the complement form but with an inverter of its own for each complemented
pin (``tests/cases/eco_top_unshared.tcl``: 448 gates and 888 inverters, no
banned cell left, 1,784 changed, 5.43%). Both failed as expected.

Timing with the raised capacitance
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route 6, kit rules, sign-off
     - route 6, new rules, flow
     - ECO, new rules, flow final report
     - ECO, new rules, sign-off
   * - setup WNS at SS (ps)
     - -61.1
     - -90.0
     - -66.2
     - -66.2
   * - endpoints missing setup at SS
     - 98
     - 778 (after the replacement)
     - 506
     - 493
   * - hold WNS, worst corner (ps)
     - -49.2 (TT)
     - -51.3 (FF)
     - not read
     - -55.6 (TT), -55.0 at FF
   * - endpoints missing hold at FF
     - 228
     - 326 (after the replacement)
     - 311
     - 277
   * - pins over the 320 ps slew limit at SS
     - 40 (351.5 ps)
     - 141
     - 145
     - 145 (405.8 ps), 165 at FF
   * - port registers from the mean clock arrival at SS (ps)
     - 50.4
     - not measured
     - not measured
     - 51.9
   * - register clock pin slew at TT (ps)
     - 28.3
     - not measured
     - not measured
     - 30.2
   * - static IR drop, VDD and VSS
     - 0.54%, 0.60%
     - not measured
     - not measured
     - 0.58%, 0.62%

The second column is ``eco_read.tcl`` on route 6 with the updated rules, the
third the flow's final report of the ECO (``6_finish.rpt``), and the last
``signoff run`` with the ``[[corner]]`` entries on the updated rules. The
worst setup path is still the drain data from ``u_vrf0`` into the far store
row (``u_vrf0/sw_out_data[186]`` to ``wd_in[186]``), and the worst hold path
``wb_data[374]`` into ``u_vrf1``. The repair's view after sizing showed no
gain on the worst path (-89.4 ps), since it estimates each changed net from
placement; once routed and extracted, the path reads -66.2 ps, 5 ps short of
route 6 with the kit's rules. The slew misses grew most on the scan enable
nets (the worst pin is the ``SE`` pin of ``u_swap_ctrl.u_context_table.entry_state[0]``
behind ``wire30901``), which the repair does not see in ``func``, where case
analysis holds ``scan_en`` at 0. The clock tree was not changed, and its
figures moved only with the capacitance of its wires.

Sign-off
--------

``signoff run signoff/wcs_top_eco.toml`` with ``--only timing,frozen,layout``
(out folder ``build/eco/signoff-top``) ended ``SIGNOFF FAIL``::

  PASS  placement, frozen (ports, pins, pin order, outline, clock tree), parasitics, corners,
        grid, power (330.9 mW), macros, routing, ir, constrained, exceptions, sdc
  N/A   antenna      the kit has no antenna rules
  FAIL  electrical   slew/func/SS: 145 pins over; worst wire30901/A 0.4058 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.066167 ns, u_vrf0/sw_out_data[186] to
                     u_swap_store.bank[3].macro[1].u_sram.u_macro/wd_in[186]; 493 of 8815 endpoints miss
                     output_setup/func/SS: -0.033467 ns, u_vrf0/op_data2[149] to op_data2[149]; 17 of 3151
                     hold/func/FF: -0.054973 ns, wb_data[374] to u_vrf1/wb_data[118]; 277 of 8848
  FAIL  clocks       port_skew/func/SS/core_clk: 0.051866 ns (at most 0.04545),
                     u_swap_phase.vrf_phase[1]$_SDFF_PN0_/CLK; 1 of 41 port registers over
  figures: ... setup_slack_ns=-0.066167 hold_slack_ns=-0.05561 ... cells_added 636, cells_removed 448,
           cells_resized 307, cells_moved 3, nets_rerouted 16904

A second run with ``--only frozen,placement,goals`` (out folder
``build/eco/signoff-top-goals``) passes ``eco_changed_pct`` at 4.223 and
``die_area_um2``. Its ``goals`` check still errs, because the bench goal of
the top's limits has no figure without the bench.

The three failures are the frozen route 6's own (record "wcs_top route 6"),
each a little worse with the raised capacitance.

Not done or not checked
-----------------------

* The exit criterion that every target holds is not met, and cannot be met
  within 5% on route 6: it fails setup, hold, slew and port skew before the
  ECO, and with the new rules 778 endpoints miss setup. The ECO leaves setup
  5.0 ps, hold 6.4 ps and port skew 1.5 ps worse than route 6 with the kit's
  rules, and 105 more pins over the slew limit.
* The slew misses on the scan enable nets were not repaired. The top's repair
  round now releases ``scan_en`` for its slew repair; the ECO's repair does
  not, and the 250 instances left could pay for part of it.
* The detailed route is not incremental. Every signal net was routed again
  along its guides, and sign-off counts 16,904 nets rerouted.
* Only the timing, frozen and layout groups and ``goals`` were run. ``drc``,
  ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``levels``, the bench and the
  scan, clock and flat-timing checks were not.
* The partition ECO's views were not used; the top ran on clock tree 1's
  views and GDS, as route 6 did. The defaults (``build/wcs_top``, its
  abstract and the partition's ``final`` GDS) were not run.
* The read stage is the partition's own ``eco_read.tcl``, and the top's
  scripts use ``eco_common.tcl`` as it stands. Both still name ``wcs_vrf`` in
  their first line, and were left alone so that make does not rebuild the
  partition's ECO. For the same reason the replacement forms are copied into
  ``eco_top_replace.tcl``.
* Comments in ``eco_top_repair.tcl`` and ``eco/eco.mk`` were reworded after
  the run, so make takes the variant's repair stage as out of date.
* Before the run above, the repair stage ran four times on the same
  replacement: twice with the incremental global route (see Routing), once
  on 15% of the endpoints, which stopped at its end because its script was
  edited while it ran, and once on 5% with the last-gasp pass, stopped during
  the setup repair. None of them was routed.
* The functional equivalence of the replacement, including complements taken
  through buffer trees, rests on the forms and was not proved here
  (``equiv`` not run).
