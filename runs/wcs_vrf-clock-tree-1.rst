wcs_vrf clock tree 1: a tree of our own
=======================================

Route 4 built the partition's clock with the stock tree builder, and routed
and extracted it spread the registers from 347.7 to 620.5 ps at SS (272.8 ps).
``runs/wcs_vrf-cts-explore-2.rst`` traced that to the 27 clock gates: each
drives one 256-bit row register whose bits lie all over the partition, so
each gate's subtree spans the partition, and the builder cannot balance those
subtrees against each other at the wire values that extraction gives. This
run replaces the builder with ``flow/wcs_vrf/clock_tree.tcl`` and balances
the result by measurement. It starts from route 4's placement (``3_place.odb``
of variant ``base``, copied to variant ``tree``), so the netlist before the
tree is the same.

Structure
---------

The gates are copied, one copy for each cluster of their registers (at most
24 registers within 32 um), placed in the middle of the cluster with the
gate's own enables. The ungated registers get leaf buffers of the same
cluster size, and each SRAM a buffer beside its clock pin. The leaf drivers
are split at the median into taps of up to 16 within 60 um, and the taps at
the median to a fixed depth, which gives a binary trunk of seven levels under
a root buffer at the ``clk`` pin. Every clock pin is then nine stages from the
port.

::

  clock_tree: 472 registers, 8 SRAMs and 27 clock gates on clk
  clock_tree: 27 clock gates, 759 copies added
  clock_tree: 53 leaf buffers for the ungated registers
  clock_tree: 8 SRAM clock buffers
  clock_tree: trunk of depth 7, 127 trunk buffers, 69 taps

The trunk buffers are placed where the delay model says their two halves meet,
and then moved by measurement: each is slid along the line between its two
children until the mean clock arrival of the registers under both halves
agrees, level by level from the taps up. Where that line runs over a macro,
or the buffer already sits on its later child, the earlier child's buffer is
made one size weaker (BUFx16f down to BUFx4f) instead.

What each step gained
---------------------

Register clock arrival at SS (min, mean and max over the 7,384 registers, and
the spread), at the tree stage on placement parasitics and at global route on
the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - tree stage
     - global route
   * - stock builder (route 4; routed and extracted: 347.7 / 620.5, 272.8)
     - 299.0 / 345.5 / 390.7, 91.8
     - not measured
   * - own tree, trunk at the midpoints, wire model 48.5 ohm/um and 0.336 fF/um
     - 425.4 / 478.4 / 599.8, 174.5
     - not run
   * - trunk balanced by measurement, taps by span, weaker buffers where blocked
     - 472.3 / 513.8 / 545.4, 73.1
     - 335.2 / 369.9 / 415.8, 80.7
   * - balanced with M4's wire values
     - 316.2 / 339.9 / 353.9, 37.7
     - 329.8 / 366.4 / 477.5, 147.7
   * - trunk nets on M5 and M6 only
     - the same
     - 328.2 / 360.0 / 403.8, 75.6
   * - balanced again on the global route (committed flow)
     - 327.3 / 346.8 / 358.8, 31.5
     - 314.5 / 342.8 / 368.5, 54.0

The wire model of the first trees was the extracted average of route 4's
clock nets, which holds for leaf nets on M2 and M3 but is about three times
the resistance and twice the capacitance of the trunk on M5 and M6; a tree
balanced on it came out 80 ps apart at global route, the far branches early.
Timed with M4's values the tree stage reads 31.5 ps, but one trunk net
between bank channels was routed round the macros on M4 and M5 (213 um of
route for 52 um apart, a 139 ps edge), because M6, the only layer that runs
east over the macros, is crowded there by the operand buses. With the trunk
held to M5 and M6 that detour went, and the rest of the difference between
the placement estimate and the global route is taken out by balancing again
on the global route itself, in a hook of the global route stage
(``route_balance.tcl``). A separate global route after that balance gave the
trunk different detours (150 ps of spread again), so the balance is done on
the stage's own route, which the detailed router follows.

The stage's timing repair moved after the balance. Hold buffers set before
it were set against arrivals up to 40 ps away from the final ones: at global
route, a path from the swap engine into bank 3's D registers carried two
100 ps hold cells and missed setup by 79.5 ps. Setup is repaired at the tree
stage on placement parasitics, and hold first on the extracted first route
(``route_repair.tcl``, its hold cap raised to 25% for the partition). Inside
the global route stage the repair could not follow the balance at all:
``repair_design`` and ``repair_timing`` both stopped with EST-0104
(inconsistent parasitics state) after the incremental global routes of the
balance, so ``repair_design`` runs before it and ``repair_timing`` waits for
the routed repair.

Groups at global route, committed flow (ps, SS)::

  corner group          pins      min     mean      max   spread
  slow   registers      7384    314.5    342.8    368.5     54.0
  slow   ungated         472    316.1    340.0    352.6     36.5
  slow   gated          6912    314.5    343.0    368.5     54.0
  slow   I registers     291    322.5    340.7    352.6     30.1
  slow   O registers     772    316.1    341.8    361.1     45.0
  slow   sram              8    328.0    338.5    348.4     20.4
  fast   registers      7384    198.2    216.6    234.7     36.6

Against the targets for the tree: the spread of 54.0 ps meets 60 ps, and the
I and O registers lie within 20.3 ps and 26.7 ps of the mean (45.45 ps).
Insertion is 343 ps at SS, over the target of about 250 ps: nine stages of
about 30 ps and the root net of 100 um. Setup and hold are not repaired yet
at this point (-44.9 ps and -60.8 ps).

Routed and signed off (variant ``treefinal``)
---------------------------------------------

The first detailed route, the repair round on it (``route_repair.tcl``) and
the second detailed route followed as in route 4 (``make VRF_VARIANT=tree
VRF_FINAL_VARIANT=treefinal .../treefinal/6_final.gds``, 42 minutes from
global route to GDS on 8 to 10 threads). Sign-off on that layout
(``signoff run`` on a copy of ``signoff/wcs_vrf.toml`` pointed at
``treefinal``, out folder ``build/signoff/wcs_vrf_tree``)::

  PASS  clocks       10 of 10 items passed
        port_skew/func/SS/core_clk: 0.027543 ns (at most 0.04545), u_swap_out.sw_out_data[28]$_DFF_P_/CLK
          at 0.3752, mean 0.3477; 0 of 3410 port registers over
        slew/func/TT: 53.726 ps (at most 60), u_swap_out.sw_out_data[28]$_DFF_P_/CLK; 0 of 7384 pins over
  FAIL  slack        28 of 36 items passed
        fail setup/func/SS: -0.10476 ns, sw_in_data[162] to u_swap_in.g_entry[5].row[162]$_DFF_P_/D; 4 of 16658 endpoints miss
        fail output_setup/func/SS: -0.005079 ns, u_swap_out.sw_out_data[155]$_DFF_P_/QN to sw_out_data[155]; 1 of 1047
        fail hold/func/FF: -0.024786 ns, sw_in_data[247] to u_swap_in.g_entry[2].row[247]$_DFF_P_/D; 122 of 16658
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 586 pins over; worst u_swap_in.g_entry[3].u_gate.u_icg/SE 1.667 ns (at most 0.32)

and ``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``, ``ir``, ``gatesim``,
``mutants`` and the rest pass (26 in all). The project's clock report
(``make clock-report-vrf`` on ``treefinal``) passes too: registers 344.8 to
405.7 ps at SS with the late derate, worst clock-path slew 99.1 ps at a gate
copy's clock pin, no pin over 100 ps (route 4: 197 pins, worst 252.5 ps).

.. list-table::
   :header-rows: 1

   * - figure, SS unless named
     - route 4
     - clock tree 1 (``treefinal``)
   * - mean register clock arrival
     - about 480 ps
     - 347.7 ps
   * - register clock skew (sign-off)
     - 272.8 ps
     - 56.4 ps
   * - port registers from the mean
     - 95.8 ps (630 of 3,410 over 45.45)
     - 27.5 ps (none over)
   * - register clock pin slew at TT
     - 244.3 ps (6 over 60)
     - 53.7 ps (none over)
   * - clock-path slew at any tree pin
     - 252.5 ps (197 over 100)
     - 99.1 ps (none over)
   * - setup, hold (worst)
     - -16.8 ps, +0.3 ps
     - -104.8 ps, -25.4 ps (both on ``sw_in_data`` into the swap-in entries)

Two faults of this run were mended before the next one. The copies of the
swap-in gates kept their gate's test enable net, so 16 to 35 of them spread
over the partition hung on one scan enable buffer and its edge reached
1.667 ns (the 586 slew pins). Each copy now takes the scan enable net of the
flops in its own cluster, and the tree stage repairs slew and capacitance on
the copies' enables. The swap-in inputs miss both ways because every hold
cell was put in by the repair on the routed database, after the balance: one
HB4xp67 there drove 18.8 fF of wire to its flop with a 439 ps edge and took
303 ps, 113 ps more than the setup budget left. Timing repair after the
balance at global route had stopped with EST-0104; the cause was the balance
itself, which made buffers weaker by changing their cell, and a cell changed
on the global route leaves the resizer's parasitics inconsistent (shown by
four short sessions: a move, an incremental route and the timing alone
passed, ``swapMaster`` and ``replace_cell`` both stopped the repair). So the
balance on the global route now only moves buffers, and the hold repair
runs at global route again, after it.

Clock tree 2 (variant ``treefinal2``)
-------------------------------------

With those two changes (tree stage and global route as committed in e26a159),
from the same placement. At global route after the balance and its hold
repair: registers 318.7 to 368.5 ps at SS (49.8 ps), setup -5.6 ps and hold
-3.1 ps on the global route's parasitics. The repair round on the first
detailed route found setup -63.1 ps and hold -8.4 ps and changed 356 cells.
Sign-off (``build/signoff/wcs_vrf_tree2``)::

  PASS  clocks       port_skew/func/SS 0.027221 ns, 0 of 3410 over; slew/func/TT 59.373 ps (at most 60)
  FAIL  slack        setup/func/SS -0.057009 ns, sw_in_data[72] to u_swap_in.g_entry[0].row[72]$_DFF_P_/D; 3 of 16658
                     output_setup/func/SS -0.008623 ns, sw_out_data[155]; hold/func/SS -0.00132 ns (2 endpoints);
                     hold/func/FF -0.000298 ns (1)
  FAIL  electrical   slew/func/SS 11 pins over; worst output984/Y 0.3607 ns (at most 0.32)
  FAIL  ir           drop/VDD 1.0096 % (at most 1), 7.07 mV at clk_trunk_1_0 (208.548, 59.4)

The scan enable slew is gone (11 slew pins are left, about as many as route 4's
9), and hold nearly closes. The setup miss is again a hold cell: on
``sw_in_data[72]`` an HB4xp67 with 13.5 fF of wire took 248 ps at SS. The
finish report also showed that the SDC's reference register for the port
budgets was still the one picked on the tree stage's arrivals, 30 ps after
the balanced mean, so every stage after the tree timed the ports against a
stale reference (sign-off picks its own). The own clock report now fails on
one pin, the trunk's first input (101.1 ps at SS, 105.7 ps with the late
derate), at the end of the 100 um root net. The static drop on VDD reached
1.0096% at a BUFx16f of the trunk in the middle of bank 3's channel, the point
of the partition farthest from its M6 straps.

Changed after clock tree 2 (commit 7adf2a4): repeaters on the root net every
60 um, trunk buffers BUFx12f, HB3 and HB4 barred after the tree, and the SDC
read again after the balance (``route_balance.tcl``) and on the extracted
first route (``route_repair.tcl``, ``ROUTE_REPAIR_SDC``).

Clock tree 3 (variant ``treefinal3``)
-------------------------------------

Clock tree 2's tree, with HB3 and HB4 barred after it and the SDC read again
after the balance and on the extracted first route (commit 7adf2a4; the root
repeaters and BUFx12f trunk of that commit were not in this run, whose tree
stage is clock tree 2's). Global route: registers 318.7 to 369.1 ps (50.3 ps),
setup -2.9 ps, hold +1.6 ps. The repair round found setup -15.0 ps and hold
-13.7 ps on the first route and changed 416 cells. Sign-off
(``build/signoff/wcs_vrf_tree3``, 25 checks pass)::

  FAIL  slack        setup/func/SS -0.009181 ns, sw_in_data[63] to u_swap_in.g_entry[1].row[63]$_DFF_P_/D; 3 of 16658
                     hold/func/FF -0.000238 ns, write_data_d[6] to u_sram_low/wd_in[6]; 2 of 16658
  FAIL  clocks       slew/func/TT 61.765 ps (at most 60), u_swap_out.sw_out_data[28]$_DFF_P_/CLK; 1 of 7384
                     port_skew 25.97 ps at SS, 0 of 3410 over
  FAIL  electrical   slew/func/SS 18 pins over; worst _24360_/B1 0.3265 ns (at most 0.32)
  PASS  ir           VDD 0.73 %, VSS 0.957 %

Setup on the swap-in inputs went from -57.0 to -9.2 ps and hold to -0.24 ps.
The register skew at sign-off is 69.8 ps, the mean insertion 351.8 ps. The one
TT clock pin over 60 ps is behind an ungated leaf buffer (BUFx4f); those
buffers are BUFx6f from the next run on. The own clock report still fails on
the trunk's first input (100.8 ps, 105.2 ps with the late derate), which the
root repeaters of 7adf2a4 address; clock tree 4 (variant ``tree4``) carries
them and was still routing when this record was written.

Clock tree 4 (variant ``tree4``), stopped
-----------------------------------------

Clock tree 4 carries the root repeaters and the BUFx12f trunk of commit
7adf2a4 (its leaf buffers are still BUFx4f). The tree stage read 42.0 ps of
spread (326.7 to 368.7 ps at SS), one root repeater over 100 um, and the
global route after the balance and its repair 49.0 ps (320.6 to 369.5 ps),
setup +3.7 ps and hold +11.3 ps on the global route's parasitics. The repair
round on the first detailed route read setup -34.8 ps and hold -12.3 ps on
the extracted route, and then stopped in ``repair_design``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_operand_out.g_bus\[1\].data_o\[82\]$_SDFF_PN0_/QN' and net '_00739_' at grid (257355, 41895):
  found route to 1 pins, expected 2

The repair round rebuilds the resizer's view of the global route from the
guides stored in the routed database, and here one net's guides did not
reach both pins. Clock trees 1 to 3 passed the same step; the kit-update ECO
met the same error on route 4 (``runs/wcs_vrf-eco-1.rst``). Not yet mended:
a clean ``make signoff`` can stop at this step in the same way.

Clock tree 5 (variant ``tree5``), stopped at the same place
-----------------------------------------------------------

Clock tree 5 is the whole committed tree (root repeater, BUFx12f trunk,
BUFx6f ungated leaves). Tree stage: 325.7 to 365.4 ps at SS (39.7 ps); global
route after the balance and its repair: 320.5 to 363.3 ps (42.8 ps), the
tightest yet. On the extracted first route setup was -12.3 ps and hold
-8.7 ps, and the repair round stopped with RSZ-0074 on the same net as clock
tree 4 (``_00739_``, driven by ``u_operand_out.g_bus[1].data_o[82]``, in the
east region far from any clock cell that changed). Clock trees 1 to 3, whose
trunk had BUFx16f buffers and no root repeater, passed this step, so the
changed tree is the likely trigger, but the cause inside the stored guides
was not found in this session. (The run's repair round was written to the
variant folder ``treefinal4`` by a slip in the run script, over clock tree
4's; its input was clock tree 5's first route.)

Two changes to the repair round were tried on clock tree 5's first route and
neither passed the step, so neither was kept: ``repair_design`` before the
incremental global route, in the order of the stock global route stage
(the same error from ``repair_design``), and a fresh global route in the
repair session in place of the stored one (the same error again, same net
and grid). The fault therefore lies in how the resizer rebuilds that one
net's route, whatever route it starts from: the net joins
``data_o[82]``'s QN to ``data_x[82]``'s SI 4 um above it and to an inverter,
and the error names a net of two pins, so the resizer had changed it
before it failed. It stays open.

The repair round mended: clock tree 5 routed and signed off (``treefinal5``, ``treefinal6``)
--------------------------------------------------------------------------------------------

The resizer builds the tree of a net that it changes from that net's global
route when the global route is its source of parasitics, and for
``_00739_`` the stored route reaches one of the two load cells. The repair
round now sets placement as the source before it reads the extracted SPEF,
so every net keeps its extracted values and only the nets that the repair
changes are estimated, by Steiner trees (commit d81c058). With that,
``repair_design`` passed, and setup repair then stopped on a buffer removal::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Removing a buffer merges the global routes of its two nets, the step that
the top had already met as GRT-0013, so setup repair keeps its buffers in
this round at both levels now (``SKIP_BUFFER_REMOVAL``). Clock tree 5's first
route then went through the round and the second route to GDS (``make
VRF_VARIANT=tree5 VRF_FINAL_VARIANT=treefinal5 .../treefinal5/6_final.gds``,
8 threads). The whole sign-off on it (``signoff run`` on a copy of
``signoff/wcs_vrf.toml`` pointed at ``treefinal5``, ``-j 4``, out folder
``build/signoff/wcs_vrf_tree5``) passed 25 checks and failed these::

  FAIL  electrical   slew/func/SS: 25 pins over; worst _25299_/B1 0.3749 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.024513 ns, sw_in_data[199] to u_swap_in.g_entry[5].row[199]$_DFF_P_/D; 10 of 16658
                     hold/func/SS: -0.005115 ns, wb_data[44] to u_issue.write_data[44]$_DFF_P_/D; 2 of 16658
                     hold/func/FF: -0.00366 ns, wb_data[77] to u_issue.write_data[77]$_DFF_P_/D; 13 of 16658
  FAIL  clocks       slew/func/TT: 61.924 ps (at most 60), u_swap_out.sw_out_data[28]$_DFF_P_/CLK; 1 of 7384

The round's own estimate had read no slew violation left and setup +4.8 ps,
so the second route moved 25 slews past the limit and the swap-in paths by
about 29 ps. ``_25299_/B1`` read 366 ps before the round, which reported it
repaired. The round therefore repairs with a margin now, 15% on slew and
10 ps on setup (``SLEW_MARGIN``, ``SETUP_SLACK_MARGIN``), and the same first
route was taken through it again (variant ``treefinal6``; timing and layout
groups of sign-off only, out folder ``build/signoff/wcs_vrf_tree6``):

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree 3
     - ``treefinal5``
     - ``treefinal6``
   * - setup WNS at SS (ps)
     - -9.2 (3 endpoints)
     - -24.5 (10)
     - -22.0 (7)
   * - hold WNS (ps)
     - -0.24 at FF (2)
     - -5.1 at SS (2), -3.7 at FF (13)
     - -12.0 at SS (3), -4.6 at FF (17)
   * - pins over the 320 ps slew limit at SS
     - 18 (326.5 ps)
     - 25 (374.9 ps)
     - 5 (367.7 ps)
   * - register skew at SS (ps)
     - 69.8
     - 57.5
     - not read
   * - port registers from their mean (ps)
     - 26.0
     - 32.8
     - not read
   * - mean insertion at SS (ps)
     - 351.8
     - 354.7
     - not read
   * - worst register clock pin slew at TT (ps)
     - 61.8
     - 61.9
     - not read
   * - static IR drop (worst rail)
     - 0.957%
     - 0.883%
     - not read

Clock tree 5 meets the register skew target of 60 ps at sign-off for the
first time (57.5 ps). What is left: the swap-in setup class (each
``sw_in_data`` bit fans out to eight entry flops across the north band, with
the hold cells that its zero minimum input delay calls for), hold on a few
west inputs whose I registers sit behind a late leaf (the launch counts from
the reference register's early arrival and the capture from the I
register's late one, with no common-path credit between the two, so about
35 ps of the 5% derate falls on these paths; the round left them at
-5.5 ps, with setup slack to spare), five slew pins, and one register clock
pin at 61.9 ps at TT behind a clock gate copy with two registers 25 um apart.
``treefinal6`` is what the committed flow builds from clock tree 5's first
route; the clean ``make signoff`` of commit d81c058 is its run from scratch.

The repair round's own flaws: variants ``treefinal7`` to ``treefinal11``
-------------------------------------------------------------------------

Five more variants took clock tree 5's first route through the repair round
and the second route (``make VRF_VARIANT=tree5 VRF_FINAL_VARIANT=treefinalN
.../treefinalN/6_final.gds``, 6 threads, 4 for ``treefinal10`` and ``treefinal11``), each signed
off on the timing and layout groups (``signoff run`` on a copy of
``signoff/wcs_vrf.toml`` pointed at the variant, out folder
``build/signoff/wcs_vrf_treeN``).

``treefinal7`` added the endpoint hold pad (``flow/common/hold_pad.tcl``):
hold cleared at SS and TT, but setup fell to -36.2 ps on the swap-in inputs.
Its worst path ran through an ``HB4xp67`` with three entry flops on its
output, a 309 ps edge and 240 ps of delay::

  3   13.1941    0.3095    0.2408    1.1951 ^ hold10646/Y (HB4xp67_ASAP7_75t_R)

The flow bars ``HB3xp67`` and ``HB4xp67`` at the global route for just this
reason, yet the partition held 357 of them. The round loads the routed
database with ``load_design``, which unlike the stock stages does not apply
``DONT_USE_CELLS``, so its repair could take any cell of the libraries and
resized 357 of the HB1 and HB2 hold cells into ``HB4xp67``. The round now
bars the list after loading (``treefinal8``), and setup passes.

``treefinal9`` added three steps to the round, all on the extracted first
route before the repair:

- Nets with a pin over the slew limit get buffers (``slew_extracted.tcl``).
  The repair estimates every net by placement, and on that estimate
  ``repair_design`` passes nets that the extraction shows over the limit
  (top route 7: more than 100 pins over as extracted, 33 misses found).
  A net with more than 16 loads is split into groups by halving the longer
  side of their box, each group with a ``BUFx4f`` at its centre; a net with
  fewer gets a ``BUFx4f`` next to its driver (36 nets, 37 buffers).
- The driver of a register clock pin over 72 ps at SS is sized up once after
  the repair (``clock_leaf_size.tcl``): the gate copy behind the 61.8 ps TT
  pin, ``u_swap_out.u_out_gate.u_icg_copy20``, read 79.9 ps and became an
  ``ICGx5``.
- Paths from the input ports are padded to 12 ps of hold instead of 5 ps,
  because the west inputs that the round left at up to +5 ps read -3.7 ps at
  FF after the second route (186 pads).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``treefinal7``
     - ``treefinal8``
     - ``treefinal9``
   * - setup WNS at SS (ps)
     - -36.2 (6 endpoints)
     - +11.0
     - +2.8
   * - hold WNS (ps)
     - -3.7 at FF (3)
     - -3.6 at FF (1)
     - +2.2
   * - pins over the 320 ps slew limit, SS / TT / FF
     - 6 / 2 / 0
     - 17 / 10 / 10
     - 7 / 0 / 0
   * - worst register clock pin at TT (ps, limit 60)
     - 61.8
     - 62.4
     - 59.2
   * - register skew at SS (ps)
     - 57.9
     - 58.1
     - 55.7
   * - port registers from their mean, SS (ps)
     - 32.0
     - 32.8
     - 31.2
   * - static IR drop, worst rail
     - 0.88%
     - 0.89%
     - 0.89%
   * - sign-off groups failing
     - slack, clocks, electrical
     - slack, clocks, electrical
     - electrical

The seven pins left on ``treefinal9`` are on three nets, each a hold cell
(``HB1xp67`` or ``HB2xp67``) that drives a wire of about 50 um, to a port
buffer (``hold10586`` to ``input542``, 373 ps) or to two swap-in entry flops.
None was over the limit on the first route, so ``slew_extracted.tcl`` did
not see them.

``treefinal10`` lowered the limit at which ``slew_extracted.tcl`` buffers a
net to 272 ps, the repair's own 15% margin. It took 114 nets and made things
worse: 35 pins over at SS, worst 493.0 ps at ``_21597_/B1``, 24 of them the
write-data selects of the four bank channels, whose nets had been split into
groups of up to 16 loads that still spread over the channels, each group with
one ``BUFx4f`` at its centre. ``treefinal11`` went back to the 320 ps limit,
bounds each group to 50 um of half-perimeter as well as 16 loads, and buffers
every hold cell whose loads lie over 40 um away (19 nets). The same 7 pins
stayed: the round's own hold repair had put a new ``HB2xp67`` at the port end
of the 50 um wire from ``wb_data[79]`` to its port buffer ``input542``
(383 ps), after the buffering. ``treefinal12`` runs the hold-cell rule once
more after the hold repair (16 more nets), ahead of the endpoint pad, which
takes back the hold that those buffers cost.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``treefinal10``
     - ``treefinal11``
     - ``treefinal12``
   * - setup WNS at SS (ps)
     - +6.9
     - +10.5
     - +12.7
   * - hold WNS at FF (ps)
     - +1.9
     - +0.3
     - +1.2
   * - pins over the 320 ps slew limit, SS / TT / FF
     - 35 / 24 / 20
     - 7 / 0 / 0
     - 0 / 0 / 0
   * - worst register clock pin at TT (ps, limit 60)
     - 58.2
     - 59.2
     - 56.5
   * - register skew at SS (ps)
     - 58.9
     - 56.8
     - 58.8
   * - port registers from their mean, SS (ps)
     - 32.8
     - 32.0
     - 32.5
   * - static IR drop, worst rail
     - 0.88%
     - 0.89%
     - 0.89%

``treefinal12`` is the first partition layout on which every timing and
layout group of sign-off that we ran passes: slack, clocks, electrical, IR,
parasitics and corners (``build/signoff/wcs_vrf_tree12``). It is what the
committed flow (commit 598ed0f) builds from clock tree 5's first route at 6
threads; the rest of sign-off on it is in the next section.

Whole sign-off on ``treefinal12``: SIGNOFF PASS
-----------------------------------------------

Every group of sign-off then ran on ``treefinal12`` in one run, on a copy of
``signoff/wcs_vrf.toml`` whose ``odb`` and ``gds`` point at the variant
(``signoff run ... -j 8 --record``, out folder
``build/signoff/wcs_vrf_tree12_full``, about 14 minutes)::

  PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
        placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
        clocks, electrical, sdc, constrained, exceptions, goals
  N/A   frozen, antenna, rebuilt, levels, faults
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wcs_vrf_tf12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its items: setup +12.7 ps and hold +1.2 ps, 1,039 outputs and 7,384
registers proved equal to the synthesised netlist, LVS with no short and
none of 28,933 nets open, 258 DRC rules with no marker, mutants 29 of 30 and
18 of 20 caught, 100% line and branch coverage, 61.9 mW at TT on the
workload. The rows of ``runs/signoff.csv`` named ``wcs_vrf_tf12`` come from
this run.

The project's own checks on the same layout (``CHECK_VRF_RESULTS`` pointed at
the variant, ``build/checks-tf12``) pass too: the targets (pins 772 east on
M4, 558 north on M5, 291 west on M4; signal wires up to M6), the scan inputs
(8 scan inputs reach only the 8 SI pins on ``scan_en``), the clock report
(no tree pin over 100 ps at SS, the worst 99.4 ps at a gate copy's clock
input) and the shift simulation (8 chains of 923 flops,
``SCAN_BUILD=build/scan-tf12``), which needed a model of ``ICGx5`` for the
gate copy that the round sizes up.

This is a trial layout built from clock tree 5's first route with the
committed repair round, not a ``make signoff`` from a clean checkout, and
the top has not been built on its views.
