First full pass: sign-off of the routed partition and top
==========================================================

This record collects the sign-off runs of the first pass that takes both
levels through routing to GDS. The partition is route 2 ("wcs_vrf route 2",
commit 975a6d7 settings), judged by ``signoff run`` with ``--record`` before
the top, whose views are taken from it. Each level is taken to GDS by its own
make targets. ``make signoff`` does the same in one command from a clean checkout,
but it was not run end to end in this pass: the stages ran one by one,
because the partition's repair experiment (route 3) ran beside them.

Partition
---------

Command and verdict::

  signoff run signoff/wcs_vrf.toml -j 6 --record
  SIGNOFF FAIL wcs_vrf (not signed off): 25 passed; failed: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Layout, LVS, DRC (the KLayout deck), routing, equivalence, the bench on RTL and
netlists, coverage, mutants, crossings, power and static IR drop pass. The
misses::

  fail setup/func/SS: -0.050179 ns (at least 0), sw_in_data[65] to u_swap_in.g_entry[1].row[65]$_DFF_P_/D;
       101 of 15899 endpoints miss, by 1.474 ns in all
  fail hold/func/FF: -0.018917 ns (at least 0), u_issue.write_data[56]$_DFF_P_/QN to
       g_channel[0].u_channel.write_data_d[56]$_DFF_P_/D; 363 of 15899 endpoints miss, by 1.476 ns in all
  fail slew/func/SS: 110 pins over; worst u_swap_in.g_entry[4].row[40]$_DFF_P_/D 0.4897 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.11916 ns (at most 0.04545),
       u_operand_out.g_bus[2].data_o[17]$_SDFF_PN0_/CLK at 0.5601, mean 0.4409; 361 of 3410 port registers over
  fail slew/func/TT: 227.35 ps (at most 60), u_operand_out.g_bus[0].data_x[193]$_DFF_P_/CLK; 6 of 7384 pins over

All of them trace back to the routed clock tree and to the missing repair after
the detailed route. The tree stage estimated a spread of 92 ps at SS; routed
and extracted, the registers arrive between 407.1 and 596.3 ps (189 ps), and
some tree nets of 36 to 40 fF take 80 to 115 ps of wire delay. The hold
misses are the write data behind the channels' clock gates, which arrive up to
90 ps after the issue registers; the setup misses are swap-in entries fed
from the north ports, whose clocks arrive early.

Review finding DR-9 holds: all 1,104 hold checks at the SRAM inputs pass at
FF, the worst ``g_channel[1].u_channel.u_sram_low.u_macro/wd_in[22]`` at
+4.2 ps. Review finding DR-10 does not: 361 of the 3,410 registers on port
paths are more than 45.45 ps from the mean at SS.

.. list-table:: Partition figures of this run
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (sign-off, worst corner)
     - -50.2 ps / -27.4 ps
   * - timed endpoints
     - 33,892
   * - wire length
     - 518.1 mm
   * - power (workload run, SS)
     - 61.5 mW
   * - static IR drop
     - pass (1.0% limit)
   * - scan shift (``make scan-shift-vrf``)
     - 8 chains of 923 flops, pass
   * - targets (``make check-targets-vrf``)
     - pass; SLVT 6.1% of logic cells, 2.500:1, 57.8% utilization
   * - clock tree (``make clock-report-vrf``)
     - fails: 201 pins over 100 ps at SS, worst 259.2 ps; skew 189.2 ps at SS, 154.8 ps at FF

Not done or not checked
-----------------------

* ``make signoff`` was not run end to end from a clean checkout.
* The partition's repair round (route 3) closed its timing to within 8 ps but
  left the layout dirty, so this pass keeps route 2 and its misses.
