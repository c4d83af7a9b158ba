make signoff from a clean checkout, second run
==============================================

One ``make signoff`` on a fresh clone of commit d81c058 (the partition's
clock tree 5 with the mended repair round, and the top's own clock
structure), in a folder of its own outside the working copy with its own
``build/``, with the sign-off rows recorded::

  git clone . ../repo && cd ../repo
  make signoff SIGNOFF_FLAGS=--record VRF_ROUTE_THREADS=8

The partition's route stages ran on 8 threads instead of the default 10, to
share the machine with the runs of top route 7 and 8. No lock folder lies
beside the clone, so ``lock`` is not applicable in it. The commits after
d81c058 (the endpoint hold pad, the trims that feed a late leaf from higher
up, wide M7 over the partitions and the hub drivers, the top's ECO) were not
part of this run.

Partition
---------

The partition came out as clock tree 5 with the repair round's margins
(variant ``treefinal6``): the same first route (setup -12.32 ps, TNS
-95.09 ps, hold -8.72 ps before the repair) and the same 488 changed cells in
the repair round. Sign-off::

  SIGNOFF OPEN wcs_vrf (not signed off): 24 passed; open: slack, clocks, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  fail setup/func/SS: -0.022044 ns, sw_in_data[240] to u_swap_in.g_entry[2].row[240]$_DFF_P_/D; 7 of 16658 endpoints miss
  fail hold/func/SS: -0.011985 ns, wb_data[44] to u_issue.write_data[44]$_DFF_P_/D; 3 of 16658 endpoints miss
  fail hold/func/FF: -0.004601 ns, wb_data[44] to u_issue.write_data[44]$_DFF_P_/D; 17 of 16658
  fail slew/func/SS: 5 pins over; worst input542/A 0.3677 ns (at most 0.32)
  fail slew/func/TT: 61.432 ps (at most 60), u_swap_out.sw_out_data[28]$_DFF_P_/CLK; 1 of 7384 pins over

Figures from its report: register skew 57.9 ps at SS (tree target 60 ps),
port registers within 32.4 ps of their mean, mean insertion 354.4 ps, IR drop
0.88%, 0 router violations, DRC, LVS, equivalence, the bench, gate-level
simulation, coverage and mutants pass.

Top
---

The top was synthesized, placed and routed on the clean partition's views
with the project's own core tree, the trims at the three stages and the
repair round. On the extracted first route the swap command and phase
registers beyond the partitions read 99 and 184 ps late and their trim
buffers came out, as commit d81c058 did then; on the final route they sign
off within the port-register limit. Sign-off::

  SIGNOFF FAIL wcs_top (not signed off): 24 passed; failed: clocks; open: slack, electrical, levels;
  not applicable: lock, frozen, antenna, rebuilt, faults, record
  fail setup/func/SS: -0.02891 ns, u_vrf3/sw_out_data[201] to u_swap_store.bank[3].macro[1]...wd_in[201]; 18 of 8957 endpoints
  fail hold/func/FF: -0.016984 ns, wb_data[115] to u_vrf0/wb_data[115]; 244 of 8990 endpoints
  fail slew/func/SS: 43 pins over; worst place27150/A 0.3865 ns (at most 0.32)
  fail pending/*: nothing fails under the pending row wcs_top:clocks: remove the row
  fail wcs_vrf (levels): build/signoff/wcs_vrf/report.json says OPEN

``clocks`` failed only on the stale row of ``signoff/pending``; its own items
pass (port registers within 30.7 ps of their mean, register clock pins at
41.0 ps at TT). The hold misses are the west inputs that the endpoint pad
(commit a52c643, after this run) clears. Figures from its report: top
register skew 54.9 ps at SS, IR drop 1.13%, power 329.9 mW, 0 router
violations, DRC (on 456 of 2,280 windows, as the command draws them), LVS,
equivalence, the bench, gate-level simulation, coverage, and mutants (30 of
30 and 19 of 20) pass.

Own checks
----------

The self-tests passed, and so did ``xcheck``, ``scan-shift-vrf``,
``scan-shift-top``, ``scan-inputs-vrf``, ``scan-inputs-top``,
``flat-timing``, ``check-targets-vrf``, ``check-targets-top`` and
``clock-report-vrf`` (the partition's tree under 100 ps at every pin with
the root repeaters). Flat timing (``build/flat/summary.txt`` in the clone)::

  slow func setup_wns -33.5 setup_tns -254.5 hold_wns 8.5 hold_tns 0.0 port_offset -37.1 +18.9
  fast func hold_wns -27.1 hold_tns -4082.4 port_offset -25.8 +26.1

Review finding DR-10 holds on this run from scratch: the partitions' I and
O registers lie within 37.1 ps of the mean of all core registers at SS and
26.1 ps at FF (limit 45.45 ps).
``clock-report-top`` stayed open under its row: 4 core tree pins over the
SDC's 100 ps at SS, worst 116.5 ps at ``clk_branch_u_vrf3_3/A``, the far end
of a run over a partition, which the wide M7 of commit 0b8e130 brings under
the limit (top route 8); the ring tree passed (59.8 ps).

The whole run took 238 minutes on 8 to 10 threads. ``make signoff`` ended
with status 1, from the top's stale ``clocks`` row. The sign-off rows that
``--record`` wrote are in ``runs/signoff.csv``.
