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
