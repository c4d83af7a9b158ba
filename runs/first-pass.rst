First full pass: sign-off of the routed partition and top
==========================================================

This record collects the sign-off runs of the first pass that takes both
levels through routing to GDS. The partition is route 4 ("wcs_vrf route 4",
variant ``final``), judged by ``signoff run`` with ``--record`` before the top,
whose views are taken from it. Each level was taken to GDS by its own make
targets, stage by stage; ``make signoff``, which does the same in one command
from a clean checkout, was not run end to end.

Partition
---------

Route 2 was judged first (25 checks passed; slack, clocks and electrical
failed with setup -50.2 ps, hold -27.4 ps and 110 pins over the slew limit).
Route 4 replaced it. Command and verdict::

  signoff run signoff/wcs_vrf.toml -j 4 --record
  SIGNOFF OPEN wcs_vrf (not signed off): 25 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Layout, LVS, DRC (the KLayout deck), routing, equivalence, the bench on RTL and
netlists, coverage, mutants, crossings, power and static IR drop pass. What
stays open::

  fail setup/func/SS: -0.0168 ns (at least 0), sw_in_data[25] to u_swap_in.g_entry[0].row[25]$_DFF_P_/D;
       25 of 15899 endpoints miss, by 0.1289 ns in all
  fail slew/func/SS: 9 pins over; worst g_channel[3].u_channel.write_data_d[48]$_DFF_P_/D 0.3527 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.095783 ns (at most 0.04545),
       u_swap_out.g_entry[7].row[251]$_DFF_P_/CLK at 0.4932, mean 0.3974; 630 of 3410 port registers over
  fail slew/func/TT: 244.32 ps (at most 60), u_operand_out.g_bus[2].data_o[188]$_SDFF_PN0_/CLK; 6 of 7384 pins over

Hold passes at every corner and mode. The remaining misses come from the
routed clock tree. The tree stage estimated a spread of 92 ps at SS; routed and
extracted, the spread is about 190 to 270 ps, and some tree nets of 36 to
40 fF take 80 to 115 ps of wire delay. The swap-in entries, clocked early,
lose the setup of the north inputs, and the swap-out and operand registers,
clocked late, lie outside the port registers' 45.45 ps. One register,
``u_operand_out.g_bus[2].data_o[188]``, hangs 44 um from its driver on a
level-two tree net and sees a 244 ps edge at TT.

Review finding DR-9 holds: all 1,104 hold checks at the SRAM inputs pass at
FF in both modes, the worst ``g_channel[1].u_channel.u_sram_high.u_macro/wd_in[11]``
at +4.1 ps. Review finding DR-10 does not hold inside the partition: 630 of the
3,410 registers on port paths are more than 45.45 ps from the mean at SS.

.. list-table:: Partition figures of this run
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (sign-off, worst corner)
     - -16.8 ps / +0.3 ps
   * - timed endpoints
     - 33,892
   * - wire length
     - 524.0 mm
   * - power (workload run, SS)
     - 61.4 mW
   * - static IR drop, partition alone
     - 0.78% VDD, 0.74% VSS (1.0% limit)
   * - scan shift (``make scan-shift-vrf``)
     - 8 chains of 923 flops, pass
   * - targets (``make check-targets-vrf``)
     - pass; SLVT 6.2% of logic cells, 2.500:1, 57.9% utilization
   * - clock tree (``make clock-report-vrf``)
     - fails: 197 pins over 100 ps at SS, 177 at FF, worst 252.5 ps;
       insertion 347.7 to 620.5 ps at SS (skew 272.8 ps), 205.9 to 443.5 ps at FF

Top
---

The top is "wcs_top route 2", built on the views of partition route 4.
Command (a copy of ``signoff/wcs_top.toml`` pointing at the run's folder,
with ``patience = 3``)::

  signoff run build/wcs_top_r6/wcs_top.toml -j 6 --record
  SIGNOFF FAIL wcs_top (not signed off): 21 passed; failed: rtl, crossings, routing, ir, slack, clocks,
  electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Layout (placement, grid, macros), LVS, DRC (the deck ran on 456 of the die's
2,280 windows, as the command chooses), equivalence, the bench on RTL and
netlists, gatesim, coverage, mutants, power (327.7 mW at TT on the workload),
the constraints and the corners pass. The misses::

  fail setup/func/SS: -0.10849 ns (at least 0), u_vrf0/sw_out_data[71] to
       u_swap_store.bank[2].macro[0].u_sram.u_macro/wd_in[71]; 336 of 8860 endpoints miss, by 9.533 ns in all
  fail hold/func/FF: -0.035909 ns (at least 0), wb_data[245] to u_vrf0/wb_data[245]; 315 of 8856 endpoints miss
  fail slew/func/SS: 157 pins over; worst _21680_/Y 0.5802 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.14228 ns (at most 0.04545), u_swap_ctrl.command_drain$_DFF_P_/CLK at 0.9846,
       mean 0.8423; 8 of 45 port registers over
  fail drop/VDD: 3.5273 % (at most 2), 24.7 mV at u_vrf2 (145.041, 575.853)
  fail drop/VSS: 2.3337 % (at most 2), 16.3 mV at u_vrf3 (145.041, 696.669)
  fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_vrf2 and net25162 at 282.051 578.640 um
  fail registers: 1025 of 2208 registers' next states differ from the RTL
  fail wcs_vrf: build/signoff/wcs_vrf/report.json says OPEN

The register comparison of the final netlist with the RTL (``rtl``) finds 37
RTL registers with no partner in the netlist (context table state bits, bank
and fill selects) and 28 netlist registers with none in the RTL; the cones
behind them then differ. ``equiv`` passes, so registers merged or renamed in
synthesis are the likely cause, which is not yet shown. The IR drop is worst
over ``u_vrf2`` and ``u_vrf3``; its cause was not studied in this pass. The top's levels check stays open because the
partition's own run is open.

The clock-domain crossings failed in this run because the configuration
listed no ``[[crossing]]``; the entries were then added to
``signoff/wcs_top.toml`` (two synchronizers, the three reset crossings in
``func``, and the held snapshot and posted write as ``qualified``), and
``signoff run ... --only crossings`` passed 8 of 8 items on the same layout.

Flat timing
-----------

``make flat-timing FLAT_TOP_RESULTS=build/wcs_top_r6/results/asap7/wcs_top/base``
read both levels' final netlists and SPEF in one sta session a corner and
mode (157,952 cells, every driver annotated, about 130 s a session)::

  slow func  setup_wns -266.0 setup_tns -17692.5 hold_wns  -9.3 hold_tns    -66.0 port_offset  -97.1  +96.9
  slow shift setup_wns 4949.5 setup_tns      0.0 hold_wns -28.4 hold_tns   -950.5 port_offset  -97.1  +96.9
  fast func                                      hold_wns -34.4 hold_tns  -4292.2 port_offset -109.0 +105.7
  fast shift                                     hold_wns -55.3 hold_tns -12946.6 port_offset -109.0 +105.7

Worst setup paths, slow corner, ``func`` (ps)::

   -266.0  top>u_vrf0  scan_in[7] -> u_vrf0/g_channel[3].u_channel.write_data_d[119]$_DFF_P_/SI
   -150.5  top>u_vrf3  fill[3].u_fill_engine.sw_in_data[44]$_DFF_P_/QN -> u_vrf3/u_swap_in.g_entry[3].row[44]$_DFF_P_/D
   -144.9  top>u_vrf3  fill[3].u_fill_engine.sw_in_data[44]$_DFF_P_/QN -> u_vrf3/u_swap_in.g_entry[2].row[44]$_DFF_P_/D
   -134.0  top>u_vrf3  fill[3].u_fill_engine.sw_in_data[156]$_DFF_P_/QN -> u_vrf3/u_swap_in.g_entry[1].row[156]$_DFF_P_/D
   -125.7  top>u_vrf0  scan_in[2] -> u_vrf0/u_swap_in.g_entry[0].row[236]$_DFF_P_/SI

Worst hold paths, fast corner, ``func`` (ps)::

    -34.4  top>u_vrf0  wb_data[245] -> u_vrf0/u_issue.write_data[245]$_DFF_P_/D
    -32.5  top>u_vrf0  wb_data[248] -> u_vrf0/u_issue.write_data[248]$_DFF_P_/D
    -29.5  top>u_vrf0  wb_data[246] -> u_vrf0/u_issue.write_data[246]$_DFF_P_/D

Partition port registers against the mean arrival of all 31,493 core registers,
slow corner (ps)::

  level    group registers  min off  max off
  u_vrf0   I           291    -48.4    +14.5
  u_vrf3   I           291    -97.1    -34.1
  u_vrf0   O           772     -1.4    +96.9
  u_vrf3   O           772    -50.0    +48.3

The I registers arrive early and the O registers late, and ``u_vrf3`` as a
whole about 40 ps before ``u_vrf0``. This is review finding DR-10, shown and
not met. The flat hold misses at the west ports follow from it: the write-back
data reaches the early I registers of ``u_vrf0`` and ``u_vrf1`` with no delay
to spare. The worst flat setup paths are the functional-mode scan input budget
into ``u_vrf0`` and the fill data into the swap-in entries of ``u_vrf3``, which
the partition clocks early.

Own checks of the top
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift-top``
     - pass: 37 chains (32 partition chains of 923 flops, core chains of 478
       and 479, ring chain of 311), 1,198 shift cycles, 204 s
   * - ``make check-targets-top``
     - pass: 290.03 x 754.11 um (1:2.600), channels 10.81 um, SLVT 10.3% of
       the top's logic cells, pins west and east on M4 and north on M7,
       signal wires up to M7, supply up to M9
   * - ``make clock-report-top``
     - fails: 49 core and 2 ring tree pins over 100 ps at SS, worst 219.6 ps;
       register insertion 869.2 to 1,044.8 ps at SS (skew 175.6 ps);
       partition clock pins 434.8 to 485.9 ps
