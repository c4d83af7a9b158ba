make signoff from a clean checkout
==================================

One ``make signoff`` on a fresh clone of commit 3a9b1f1, in a folder of its
own outside the working copy (with its own ``build/``), with the sign-off rows
recorded::

  git clone . ../repo && cd ../repo && make signoff SIGNOFF_FLAGS=--record

It built both levels from the RTL to GDS, ran ``signoff run`` on the
partition beside the top's flow and then on the top, and then the project's
own checks and their self-tests. A first attempt on commit bdc0738 stopped at
the partition's GDS merge: the variant ``final`` copies its KLayout
technology file from the first route's variant, which in a clean checkout
never wrote one (``klayout.lyt``, errno 2). Commit 3a9b1f1 writes it in the
variant itself; the run below is the second attempt, from a new clone.

In this clone there is no lock folder beside the checkout, so ``lock`` is
not applicable at either level, where it passes in the project's own
checkout.

Partition
---------

The partition came out the same as partition route 4: the same final netlist
(byte for byte), the same flow report (setup -13.79 ps, TNS -39.08 ps, 0
router violations) and the same sign-off figures. About 50 minutes from
synthesis to GDS. Sign-off::

  SIGNOFF OPEN wcs_vrf (not signed off): 24 passed; open: slack, clocks, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  fail setup/func/SS: -0.0168 ns, sw_in_data[25] to u_swap_in.g_entry[0].row[25]$_DFF_P_/D; 25 of 15899 endpoints miss
  fail slew/func/SS: 9 pins over; worst g_channel[3].u_channel.write_data_d[48]$_DFF_P_/D 0.3527 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.095783 ns (at most 0.04545); 630 of 3410 port registers over
  fail slew/func/TT: 244.32 ps (at most 60), u_operand_out.g_bus[2].data_o[188]$_SDFF_PN0_/CLK; 6 of 7384 pins over

Each of these stands in ``signoff/pending`` with its figure, so the
partition reads OPEN.

Top
---

The top came out close to top route 3 (the same clock trims on the global
route; the flow's report at setup -101.0 ps against route 3's -108.4 ps, one
router violation against two). Its flow, from the partition's views to GDS,
took about 75 minutes; the whole ``make signoff`` 174 minutes 50 seconds
(787 minutes of CPU). Sign-off::

  SIGNOFF OPEN wcs_top (not signed off): 21 passed; open: rtl, routing, ir, slack, clocks, electrical, levels;
  not applicable: lock, frozen, antenna, rebuilt, faults, record
  fail setup/func/SS: -0.10102 ns, u_vrf0/sw_out_data[69] to u_swap_store.bank[0].macro[0].u_sram.u_macro/wd_in[69]; 289 of 8860 endpoints miss
  fail output_setup/func/SS: -0.006972 ns, u_vrf0/scan_out[2] to scan_out[2]
  fail hold/func/FF: -0.031501 ns, swap_cmd_drain to u_swap_ctrl.command_drain$_DFF_P_/D; 249 of 8856 endpoints miss
  fail slew/func/SS: 159 pins over; worst _21680_/Y 0.58 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.14561 ns (at most 0.04545); 8 of 45 port registers over
  fail slew/func/TT: 196.99 ps (at most 60), fill[0].u_fill_engine.sw_in_row[5]$_DFF_P_/CLK; 7 of 2230 pins over
  fail rules/Short/M6: 1, inst:u_vrf2 and net25162 at 282.051 578.640 um
  fail drop/VDD: 3.5273 % (at most 2); fail drop/VSS: 2.3337 % (at most 2)
  fail registers: 1025 of 2208 registers' next states differ from the RTL
  fail wcs_vrf: build/signoff/wcs_vrf/report.json says OPEN

DRC, LVS, equivalence, crossings, bench, gatesim, coverage, mutants, power
and the rest pass. Every miss stood under a row of ``signoff/pending`` of
that commit, so the top reads OPEN.

Own checks
----------

::

  PASS  xcheck
  PASS  scan-shift-vrf
  PASS  scan-shift-top
  PASS  flat-timing
  PASS  check-targets-vrf
  PASS  check-targets-top
  OPEN  clock-report-vrf, listed in signoff/pending
  OPEN  clock-report-top, listed in signoff/pending

The self-tests failed, so ``make signoff`` ended with status 2: in
``checks-selftest`` the case that must refuse a change of over 5% compared
the partition's placement with its tree from the variant ``final``, which in
a clean checkout holds neither (``no database .../final/3_place.odb``). The
later cases of that target and ``flat-timing-selftest`` did not run. The
case now reads both from the first variant (``CHECK_VRF_STAGES``). With that
change applied in the same clone, ``make checks-selftest`` passed; its
``flat-timing-selftest`` then failed in one case of its own: the message
expected for a sparse partition SPEF named ``u_vrf0`` first, and the
message lists the top's own share first, since the top's nets that the
partitions drive lose their annotation too. The expected text is now the
message's fixed part; with it the self-test passes on top route 4.

These two fixes came after the run, so a whole ``make signoff`` with a zero
status from a clean checkout is still to be shown.
