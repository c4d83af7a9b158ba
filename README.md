# Flinders-WCS

Flinders-WCS is the vector register file and wave context swap of one GPU
compute unit, in ASAP7 at 1.1 GHz (909 ps, SS, 0.63 V, 100 C). Four hardened
SIMD partitions (`wcs_vrf`, 32 KB of registers each, eight resident waves)
sit under a top (`wcs_top`) that keeps 16 saved wave contexts in a 64 KB
store, swaps waves in and out at one row per cycle per SIMD in each
direction, and hangs on an 8-bit control ring. The design is full size from
its first synthesis: 40 SRAM macros (32 `fakeram_256x128`, 8
`fakeram7_256x256`) and about 194,000 routed instances without fill on route 4 (37,302
in each partition, 44,872 of the top's own).

![Routed partition wcs_vrf](doc/wcs_vrf_routed.png)

The routed partition of partition route 5 (`make picture-vrf-routed`,
`runs/wcs_vrf-route-5.rst`): eight register bank macros in one row
as four pairs whose pins face the shared channels, request decode on the
west, operand registers on the east, the swap buses from the north face on
M5 and M6. The routed top of top route 15 (`make picture-top-routed`,
`runs/wcs_top-route-15.rst`) is `doc/wcs_top_routed.png`: the
four partitions as abstracts
with the swap buses crossing them on M7, the store and swap logic in the
middle region. The placed pictures of the first pass are
`doc/wcs_vrf_placed.png` and `doc/wcs_top_placed.png`.

## Status

**The four layouts of the current commit read SIGNOFF PASS, and every own
check passes on them, in one `make signoff SIGNOFF_FLAGS=--record` on the
working build (build sign-off 1, `runs/build-signoff-1.rst`, 2027-01-01):
partition route 5, partition ECO 4, top route 15 and top ECO 7.** That run
found every flow stage up to date and laid nothing out again. A clean `make
signoff` of the current commit from an empty build folder has not run (over
ten hours, see the open items), so the last release run clean from a fresh
clone is still release 1.2, commit a156e12, which carries the three faults
below. Since release 1.2 the RTL and constraints mend the faults:

- A context given a new home by a MAP_ENTRY write was filled with its
  quarters rotated. The context table now keeps each context's layout and
  the fill engine reads each row in the phase of its bank (commit d816b59;
  bench test `rehome`).
- A MAP_ENTRY write resting on a shadow read from before a drain could
  overwrite the wave that the drain had saved. A context now refuses
  MAP_ENTRY writes while a swap holds it and for 4,095 cycles after its
  drain or fill ends, and sets ERRORS bit 2 (commits d816b59 and e336886;
  bench test `map_race`; the interface states the window).
- The shift constraints of both levels held `scan_en` at 1 on the port, so
  plain OpenSTA passed no clock through the clock gates and left the
  registers behind them untimed in `shift`. They now hold the scan flops'
  SE pins, and the CI check fails on any unconstrained endpoint (commit
  db356a5, `runs/shift-gated-registers.rst`).

The swap store's register arrays are packed so that sign-off's `rtl`
compares them with the netlist (commits 731cf3a and eb4e7ad; plan, RTL
freeze). The partition's RTL is that of release 1.2.

| configuration | layout of the current commit | state |
|---|---|---|
| `wcs_vrf` | partition route 5 (`runs/wcs_vrf-route-5.rst`, flow of commit 7dc1534) | **SIGNOFF PASS** in build sign-off 1 (28 checks pass: setup +9.2 ps, hold +2.1 ps at FF, no slew pin, TT clock pins 54.8 ps, `port_buffers`, DRC and LVS among them). Built twice on 2026-12-30 and again on 2026-12-31 with the same sign-off figures (SIGNOFF PASS each time; `runs/signoff.csv` unchanged). Its own checks pass on the 2026-12-31 build, in build sign-off 1: targets, scan shift (8 of 8 chains), scan inputs, and the clock report in `func` and `shift` at SS, TT and FF (68.5 / 54.8 / 49.4 ps at worst, a register clock pin) |
| `wcs_vrf-eco` | partition ECO 4 (`runs/wcs_vrf-eco-4.rst`), the build of 2026-12-31 | **SIGNOFF PASS** in build sign-off 1 (29 checks pass: setup +19.0 ps, hold +3.5 ps at FF, no slew pin, TT clock pins 58.4 ps, frozen items, DRC and LVS among them; 1.16% of instances changed); its clock report passes in both modes at SS, TT and FF (73.0 / 58.4 / 52.6 ps at worst) and so does `make eco-check` (312 changed, 1.16%), both in build sign-off 1 |
| `wcs_top` | top route 15 (`runs/wcs_top-route-15.rst`, commit ec6b7ba) on partition route 5's views | **SIGNOFF PASS** (29 checks pass: setup +43.6 ps, hold +9.6 ps at FF, DRC, LVS, `levels`, `rtl`, equivalence, bench, mutants among them), first on 2026-12-31 and again in build sign-off 1; its own checks pass on it (build sign-off 1): the clock report in `func` and `shift` at SS, TT and FF (core tree 81.8 / 76.7 / 75.3 ps, ring tree 54.2 / 51.2 / 50.4 ps at worst), flat timing (slow `func` setup +28.3 ps, hold +10.6 ps; fast hold +2.6 ps in `func` and `shift`; `shift` setup +1,087.9 ps), targets, scan shift (37 of 37 chains), scan inputs, the hand-off and its check |
| `wcs_top-eco` | top ECO 7 (`runs/wcs_top-eco-7.rst`, commit 840988e) on top route 15 and partition ECO 4's views | **SIGNOFF PASS** in build sign-off 1 (30 checks pass: setup +8.9 ps, hold +10.0 ps at FF, no slew pin, frozen items, `levels`, DRC, LVS, equivalence, `rtl`, bench, mutants among them; 4.83% of instances changed, 4.76% as sign-off counts them). Its first whole run, before the partition ECO's own run had judged the GDS that the top takes, failed `levels` alone (`runs/wcs_top-eco-7.rst`). Its own checks pass (build sign-off 1): `make eco-top-check` (1,670 changed, no macro or port moved), the clock report in `func` and `shift` at SS, TT and FF (core tree 88.9 / 83.5 / 81.8 ps, ring tree 58.4 / 55.2 / 54.3 ps at worst, the same with sign-off's parasitics), flat timing of the ECO (slow `func` setup +3.2 ps, hold +2.3 ps at FF), the hand-off and its check |

The hand-offs of both versions (`make handoff handoff-check`: 13 files of
the partition, 9 of the top; `make handoff-eco handoff-check-eco`: 28 and
24; no failure, build sign-off 1) are built from these four layouts, with
the mended `shift` constraints.

The top was laid out on the mended RTL twice before, on release 1.2's
partition: top route 12 (`runs/wcs_top-route-12.rst`, SIGNOFF FAIL on
`rtl`, before the store's arrays were packed) and top route 13
(`runs/wcs_top-route-13.rst`, SIGNOFF FAIL on `clocks` and `levels`), with
its ECO, top ECO 6 (`runs/wcs_top-eco-6.rst`, SIGNOFF OPEN on `levels`).
They rest on a partition that is no longer current, and no figure below
comes from them.

**Release 1.2 is commit a156e12** (`doc/release.rst`, `runs/clean-pass-6.rst`):
clean run 6, one `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of
that commit, started at 16:59 on 2026-12-27 and ended 282 minutes later.
**All four configurations read SIGNOFF PASS**, the kit-update ECO of both
levels included. Every own check passes except flat timing of the ECO,
which misses setup by 1.1 ps, so the ECO version of release 1.2 is not fully
closed. Its shift timing did not check the registers behind the clock gates
(the third fault above).

| configuration | verdict | open or failed |
|---|---|---|
| `wcs_vrf` | **SIGNOFF PASS** (28 checks pass) | none: setup +12.7 ps, hold +1.2 ps at FF |
| `wcs_top` | **SIGNOFF PASS** (29 checks pass) | none: setup +7.5 ps, hold +9.1 ps at FF, no slew pin, DRC, LVS and `levels` pass |
| `wcs_vrf-eco` | **SIGNOFF PASS** (29 checks pass) | none: setup +4.2 ps, hold +2.5 ps at FF, no slew pin, TT clock pins 46.6 ps, frozen items, DRC and LVS pass; 1.30% changed |
| `wcs_top-eco` | **SIGNOFF PASS** (30 checks pass) | none: setup +3.2 ps, hold +7.0 ps at FF, no slew pin, frozen items (with the store macros' own clock buffers excepted), DRC, LVS, equivalence and `levels` pass; 4.88% changed |
| own checks | all pass but one | `flat-timing` passes (setup +2.7 ps, hold +1.6 ps at worst, DR-10 -38.1..+19.7 ps at SS); `flat-timing-eco` missed setup by 1.1 ps on `u_vrf3` bit 194 into store bank 3, hold +2.5 ps at FF, DR-10 -38.7..+19.1 ps at SS |

Release 1.2's top ECO ends with threshold swaps on the finished route
(`flow/common/route_vt.tcl`, `runs/wcs_top-eco-5.rst`): five data cells to
SLVT, and the clock buffers of the two store macros of bank 3 from LVT to
RVT, which moves their capture edge 8.3 ps later at SS (useful skew; the
ECO's `[frozen]` table allows these buffers, `clk_sram_*`, and holds the
rest of the clock tree). Release 1.1 (commit dacc672, clean run 5,
`runs/clean-pass-5.rst`) had left the top's ECO open; release 1.0 (commit
cf6386c, `runs/clean-pass-3.rst`) had signed off the partition alone.

Figures below are from the run that each row names: "partition route 5"
and "partition ECO 4" are the current partition and its kit-update ECO
(flow of commit 7dc1534), "top route 15" the current top (commit
ec6b7ba) and "top ECO 7" its kit-update ECO (commit 840988e); "build
sign-off 1" is `make signoff` of commit 80b47ee on the build that holds
those four layouts (2027-01-01); "clean run 6" is release 1.2's run (commit
a156e12), "clean run 5" release 1.1's (commit dacc672) and "release run"
release 1.0's (commit cf6386c); clean run 4 and the trials are named as
such. Where a row names clean run 5 for the frozen design or the
partition's ECO, clean run 6 built the same databases byte for byte. Every
top figure that names no run of the current top is release 1.2's, of the
RTL and shift constraints before the mends above.

| target | limit | measured | run |
|---|---|---|---|
| operand read latency | 5 cycles | 5 | sign-off `bench`, release run |
| swap of one context on all four SIMDs, execution idle | 144 cycles | 141 (worst start phase) | sign-off `bench`, release run |
| swap under execution taking all banks 2 cycles in 10 | 180 cycles | 171 | sign-off `bench`, release run |
| mutants caught, wcs_top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, release run |
| line and branch coverage, wcs_top | 90% | 100% (605 lines), 100% (204 branches) | sign-off `coverage`, release run |
| mutants caught, wcs_vrf | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants`, release run |
| line and branch coverage, wcs_vrf | 90% | 100% (214 lines), 100% (74 branches) | sign-off `coverage`, release run |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass; DRC, LVS, equivalence, bench, mutants, coverage, `port_buffers` among them); release run: SIGNOFF PASS | partition route 5 |
| partition setup, SS, extracted, sign-off | 0 | +9.2 ps (`sw_out_data[178]` output); release run: +12.7 ps | partition route 5 |
| partition hold, every corner, sign-off | 0 | +2.1 ps at FF, +7.2 ps at TT, +10.6 ps at SS; release run: +1.2 ps at FF | partition route 5 |
| partition port registers within 5% of the mean clock arrival | 45.45 ps | 40.6 ps at SS (none of 3,410 over); release run: 32.5 ps | partition route 5 |
| partition register clock pin slew at TT | 60 ps | 54.8 ps (none of 7,384 over); release run: 56.5 ps | partition route 5 |
| partition register clock skew at SS | 60 ps (tree target) | 58.8 ps across each partition's registers in flat timing (release run); 70.5 ps in the own clock report, which applies the late derate (partition route 5; release run: 63.4 ps) | `make flat-timing`, `make clock-report-vrf` |
| partition pins over the slew limit, every corner | none | none (worst 310.6 ps at SS) | partition route 5 |
| partition clock insertion at SS (mean register) | about 250 ps (tree target) | 363.3 ps with the late derate in the own clock report; 337.4 ps mean port register at sign-off; 220.8 ps at FF; release run: 380.8 ps | `make clock-report-vrf`, partition route 5 |
| partition static IR drop | 1.0% | 0.82% (worst rail, VSS); release run: 0.89% | partition route 5 |
| macro input hold at FF (review finding DR-9) | 0 | +4.1 ps worst of 1,104 | `runs/first-pass.rst` |
| partition instances | about 27,000 | 26,799 logic cells and 8 macros routed, with 60,907 fill, decap and tap cells; release run: 27,333 | `make check-targets-vrf`, partition route 5 |
| partition utilization | 52% | 52.5% at the floorplan, 55.4% routed (cells, taps and macros); release run: 55.9% | `make check-targets-vrf`, partition route 5 |
| partition outline | 2.5:1 | 274.05 x 109.62 um (2.500:1) | `make check-targets-vrf`, release run |
| SLVT share | at most 35% | 5.9% of the partition's logic cells | `make check-targets-vrf`, partition route 5 |
| scan shift through every chain | pass | partition 8 of 8 chains (923 flops each) | `make scan-shift-vrf`, partition route 5 |
| clock-path slew in the SDC, every tree pin | 100 ps | partition 68.5 / 54.8 / 49.4 ps at SS / TT / FF (a register clock pin), none over, in both modes; partition ECO 73.0 / 58.4 / 52.6 ps, none over; release 1.2's partition read 99.4 ps and its ECO 105.1 ps at SS | `make clock-report-vrf`, `make clock-report-vrf-eco`, partition route 5 and ECO 4 |
| top setup, SS, extracted, sign-off | 0 | +43.6 ps; clean run 6: +7.5 ps (drain data into the store); clean run 4: +1.1 ps; release run: -34.4 ps | top route 15 |
| top hold, every corner, sign-off | 0 | passes at SS, TT and FF (+9.6 ps at FF); clean run 6: +9.1 ps at FF | top route 15 |
| top port registers within 5% of the mean clock arrival | 45.45 ps | 13.8 ps at SS (none of 41 over) | clean run 5 |
| top register clock pin slew at TT | 60 ps | 39.6 ps at sign-off (`clocks`), none over; 39.5 ps in the own clock report | top route 15 |
| top pins over the slew limit, every corner | none | none (worst 305.8 ps at SS); release run: 5 / 4 / 4 | clean run 5 |
| flat timing across both levels, slow `func` | 0 | setup +28.3 ps, hold +10.6 ps; clean run 6: +2.7 ps | `make flat-timing`, top route 15 on partition route 5 |
| flat timing, slow `shift` and fast `func` and `shift` | 0 | `shift` setup +1,087.9 ps and hold +10.6 ps at SS (the registers behind the clock gates timed); hold +2.6 ps at FF in both modes | `make flat-timing`, top route 15 on partition route 5 |
| partitions' I and O registers against the mean of all core registers (review finding DR-10) | 45.45 ps | -29.1 to +21.3 ps at SS, -19.8 to +14.8 ps at FF; clean run 6: -38.1 to +19.7 ps | `make flat-timing`, top route 15 |
| top static IR drop | 2.0% | 0.82% (worst rail) | clean run 5 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks pass; DRC, LVS, `levels`, `rtl`, equivalence, bench, mutants among them); clean run 6: SIGNOFF PASS | top route 15 |
| top power (workload, TT) | none given | 331.2 mW, the partitions included; top ECO 7: 335.1 mW; release run: 330.4 mW | top route 15, build sign-off 1 |
| top instances of its own | about 18,000 | 34,570 logic cells routed, beside 4 partitions and 8 store macros (route 4: 27,156) | `make check-targets-top`, top route 15 |
| top outline | 1:2.6, channels at most 12 um | 290.03 x 754.11 um (1:2.600), channels 10.81 um | `make check-targets-top`, top route 15 |
| SLVT share, top | at most 35% | 9.9% of the top's logic cells | `make check-targets-top`, top route 15 |
| scan shift through every chain, top | pass | 37 of 37 chains (32 partition chains, 4 core, 1 ring), 1,198 shift cycles | `make scan-shift-top`, top route 15 on partition route 5 |
| scan inputs reach only SI pins on `scan_en` | pass | partition 8 of 8, top 37 of 37 | `make scan-inputs-vrf`, `make scan-inputs-top`, partition route 5 and top route 15 |
| clock-path slew in the SDC, top | 100 ps | no tree pin over 100 ps in `func` and `shift` at SS, TT and FF on either version. Top route 15: core tree 81.8 / 76.7 / 75.3 ps (`clk_trunk_0_0_0/A`), ring tree 54.2 / 51.2 / 50.4 ps (`ring_spine_2/A`) at SS / TT / FF, the same with sign-off's parasitics; top ECO 7: core tree 88.9 / 83.5 / 81.8 ps, ring tree 58.4 / 55.2 / 54.3 ps. The items that a clean run of commit d1d9e4d (top route 14) read over the limit at `ring_spine_2/A` are met there now: `wcs_top:electrical:slew/func/SS` (111.5 ps then, 54.2 ps now), `slew/func/TT` (108.1, 51.2), `slew/func/FF` (107.1, 50.4), `slew/shift/SS` (111.5, 54.2) and `wcs_top-eco:electrical:slew/func/SS` (122.5, 58.4), `slew/func/TT` (118.7, 55.2), `slew/func/FF` (117.5, 54.3), `slew/shift/SS` (122.5, 58.4); that run's report also counted two more failing `electrical` items of each version without naming them, which are not known here, and the clock reports find no tree pin over the limit in any mode or corner of either version (the spine's mend is in `runs/wcs_top-route-15.rst`); clean run 6: core tree 81.1 ps, ring tree 69.8 ps | `make clock-report-top`, `make clock-report-top-eco`, top route 15 and top ECO 7 |
| top clock insertion at SS | about 450 ps | partition clock pins at 412.8 ps mean, store SRAMs at 789.9 ps (the partitions' registers about 380 ps behind their pins) | `make clock-report-top`, release run |
| kit update: banned cells barred, M2 to M7 capacitance +10% | as specified | 33 cells in R, L and SL and 11 in SRAM barred, 6 layers and 2,865 rule values scaled; self-test fails on its four bad copies | `make kit-update-check kit-update-selftest`, `runs/kit-update-size.rst` |
| partition ECO: no banned cell left, changed instances | none, at most 5% | none left, 1.16% (312 changed: 231 added, 64 removed, 16 resized, 1 moved, the repair round on the routed ECO included); clean run 5: 1.30% | `make eco-check`, partition ECO 4 |
| top ECO: no banned cell left, changed instances | none, at most 5% | none left, 4.83% (1,670 changed: 1,085 added, 556 removed, 29 resized), no macro, partition or port moved; clean run 6: 4.88% | `make eco-top-check`, top ECO 7 |
| partition ECO timing with the updated rules, sign-off | 0 | setup +19.0 ps, hold +3.5 ps at FF, no slew pin (worst 309.7 ps), TT clock pins 58.4 ps; whole sign-off SIGNOFF PASS (29 checks pass); clean run 5: setup +4.2 ps | partition ECO 4 |
| top ECO timing with the updated rules, sign-off | 0 | setup +8.9 ps, hold +10.0 ps at FF, no slew pin; whole sign-off SIGNOFF PASS (30 checks pass, `levels` among them); clean run 6: +3.2 ps | top ECO 7, build sign-off 1 |
| flat timing of the ECO, slow `func` / fast `func` and `shift` | 0 | setup +3.2 ps (drain crossbar into the store), hold +10.3 ps at SS / hold +2.3 ps; slow `shift` setup +990.8 ps; DR-10 -31.4..+25.0 ps at SS, -21.2..+16.8 ps at FF; clean run 6: **-1.1 ps** / +2.5 ps | `make flat-timing-eco`, top ECO 7 on partition ECO 4 |
| hand-off folders of both versions | every file present and readable | frozen 13 + 9 files, ECO 28 + 24, no failure; the `shift` SDCs hold the scan flops' SE pins | `make handoff-check handoff-check-eco`, partition route 5 and ECO 4, top route 15 and top ECO 7 |
| four-state simulation, control outputs known after reset | no unknown | passes (2,198 core cycles checked) | `make xcheck`, current RTL, 2027-01-01 |

## Open items and known weaknesses

- The top's kit-update ECO keeps the frozen tree and the frozen top's
  register placement, so what the replacement, the raised capacitance and
  the second route cost must fit in the 5% of changed instances: top ECO 7
  ends at 4.83% (1,670 of 34,582), with setup +8.9 ps in the flow's report.
  Its trials 7a to 7c went over the limit (7b by 2 instances, 7c by 11) and
  7d stood 2 under it before its threshold swaps (`runs/wcs_top-eco-7.rst`),
  so a later change to the frozen top may need the budget looked at again. The ECO's choice of complements reads the
  frozen top's timing with estimated delays for new loads (12 ps over the
  driver's strength each, 40 ps for a new inverter); they are estimates,
  not measured per cell.
- The ECO's round buffers nets for slew from 300 ps as extracted, where the
  frozen round does so from 272 ps; a net between the two on the first
  route relies on the second route and on the threshold swaps that follow
  to stay under 320 ps.
- OpenROAD's `report_check_types -max_slew`, which the flow's reports and
  the threshold-swap step read, does not apply the SDC's clock-path slew
  limit: on top route 15's final layout it listed no pin with that limit
  set to 50 ps, where `ring_spine_2/A` reads 54.2 ps. Only `make
  clock-report-top` and `make clock-report-top-eco` judge the clock-path
  limit. They read the flow's SPEF unless `CHECK_TOP_SPEF` names another;
  on top route 15 the flow's and sign-off's parasitics gave the same clock
  slews.
- The repair round on the routed database estimates every net by placement,
  and on that estimate it passes nets that the extraction shows over the
  slew limit. It now buffers those nets on the extracted values before the
  repair, hold cells on long wires before and after its hold repair, and
  nets over 120 um with a pin over 200 ps (the second route took such nets'
  edges up to 1.46 times their first-route value on top route 13), but a
  net that passes on the first route can still miss after the second one.
  Each level's repair runs once, in a session of its own, followed by a fresh
  detailed route of every net.
- The partition's tree misses its insertion target: 363.3 ps at SS with the
  late derate (337.4 ps mean port register at sign-off) against about
  250 ps (partition route 5).
- The top's drain data from the outer partitions into the store is its
  tightest path: +7.5 ps at sign-off in clean run 5 (+2.7 ps in flat timing
  of the same databases on top route 11), with the round's 15 ps setup
  margin; +1.1 ps and -2.8 ps in clean run 4 without it. The release run's
  misses there (-34.4 ps, 5 / 4 / 4 slew pins) came from crossing nets that
  the global route sent round the partitions (`runs/wcs_top-route-10.rst`),
  which M7 kept whole for the global route removed. With 10% more wire
  capacitance (the ECO) this path misses, see below.
- The top's tree cannot bring its registers and the partitions together at
  both corners: the chain's buffers fall to about half their delay at FF and
  the partitions' insertion to 64%. DR-10 still holds, because the four
  partitions track each other.
- The top's insertion delay misses its target of about 450 ps: the store
  SRAMs sit 789.9 ps behind `clk` at SS, the partition clock pins 412.8 ps
  with the partitions' own 380 ps behind them.
- The swap command and phase registers beyond the partitions read 89 to
  229 ps late on the extracted first route where the global route had them
  early (route 9: 228.7 ps). The trim on the extracted route only takes out
  their trims, as route 7, the clean run and route 9 did; on route 9 their
  inputs pass hold by 1.5 ps at FF, and on route 8's placement with the
  current round (`final5`, `final6`) they miss by 2.7 and 3.0 ps. Keeping
  those registers in the middle region would remove the question.
- Hold left by the resizer on input paths is padded at the endpoints by
  `hold_pad.tcl` (BUFx2 cells, a BUFx4f last in front of a partition pin).
  On the top's west inputs each BUFx2 costs about 20 ps of setup, and 575
  partition pins take 1,540 pad cells on top route 9's repair (variant
  `final2`).
- Balancing on the global route can only move buffers: a cell changed on an
  incrementally routed design stops the resizer with EST-0104
  (`runs/wcs_vrf-clock-tree-1.rst`), so clock leaf drivers are sized after
  the repair round's last timing query.
- Both ECOs take up every signal wire and route again, and each repairs
  once more on its routed result. Clean run 4 ran the ECOs without that
  round and missed setup at both levels; with it (clean run 5) the
  partition's ECO signs off and the top's missed by 29.4 ps on the drain
  data into the store. The round's second route lays a few long drain nets
  anew, so the top ECO's setup after it moved between +1.4 and -19.8 ps with
  the round's steps (trials ECO 4a to 4d). The top ECO therefore ends with
  threshold swaps on the finished route (clean run 6: +3.2 ps at
  sign-off), which leave 0.12% of the 5% budget and no faster cell on
  the worst path. Flat timing of the ECO misses by 1.1 ps on that
  path (`u_vrf3` bit 194 into store bank 3), because flat timing reads the
  partition's own netlist and parasitics about 4.3 ps slower than sign-off
  reads its timing view there. The store macros of bank 3 capture 8.3 ps
  later at SS than the frozen tree had them, and their inputs keep +7.0 ps
  of hold at FF. Sign-off's equivalence passes on both ECOs (each ECO
  netlist against the frozen design's synthesis).
- OpenROAD's router crashed writing back a routed database that it had
  read from disk (signal 11 in `dbWireEncoder::newPath`), and the resizer's
  threshold swaps took up the wires of the nets on the swapped cells; the
  last step therefore makes its swaps again on a fresh copy of the route
  and fails if a net loses its wire (`runs/wcs_top-eco-5.rst`).
- The register move of the ECO's round (a register behind a slow frozen
  clock leaf pulled toward its driver) moved one register in the partition
  trial; its data paths are not repaired again after the move.
- The top's IR figures rest on the partition's supply straps being given in
  pieces in its abstract (`doc/plan.rst`, Power).
- In the top's `func` mode the scan inputs carry no setup check; the reason
  is in the SDC and `make scan-inputs-top` proves it.
- The top holds about 34,000 cells of its own against the estimate of 18,000
  (port buffers and the repeaters of the swap buses over the partitions).
- The partition's global route is clean only with the M6 pin-access reserve
  cut to 10% (`runs/wcs_vrf-route-1.rst`).
- The fill of an overlapped swap has no throughput bound when execution takes
  one bank in every cycle: with each bank held two cycles it ended 169 to 172
  cycles after the command (bench `swap_load`, commit 701463e), where a drain
  or a fill alone ends within 144. The specification states this.
- Mutants that survive and are shown unreachable from the ports: partition
  97, 12 and 107 and top 105 (numbered 107 before the context table change;
  the fill's row-128 term, its drain guard, and the swap-out entry check that
  8 entries never need).
- The SRAMs have typical-only Liberty, derated by 10% in the SDC, so every
  timing figure that crosses an SRAM is an estimate.
- A clean `make signoff` of the current commit runs the partition (143
  minutes on 2026-12-30), the top (225 minutes, top route 14) and the top's
  ECO (197 minutes, top ECO 6) one after another, then the top ECO's
  sign-off: over ten hours, more than CI allows (clean run 6 of release 1.2
  took 282 minutes), so it runs outside CI.

`SWAP_DEPTH` is 8 (the plan derives why 6 is the least that works and 8 the
least that keeps the rate under execution traffic).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table with the kit-update ECO's review (`design_review.rst`), the integration notes (`integration.rst`), the release notes (`release.rst`) and the swap protocol models (`models.rst`) |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers (SRAMs, clock gate, synchronizers), `vrf/` the partition, `top/` the top |
| `tb/` | the self-checking testbench and its reference model, the four-state check, the scan shift bench (`tb/scan/`) and simulation models of kit cells for Icarus |
| `model/` | Murphi models of the swap protocol |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks of both levels (floorplan, macros, pins, power grid, scan, clock trees, repair, reports), and flat timing (`flow/flat/`) |
| `signoff/` | the sign-off configurations of both levels, their locked limits, and `pending` |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `scripts/`, `tests/cases/` | the project's own checks and their bad-input cases |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, and for `make model` the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels, the four-state check and its self-test, the partition through global placement with its constraint, macro and supply checks, the floorplan and scan targets with their self-test, and `signoff run --early` on both levels |
| `make bench`, `make mutants` | the bench, and coverage and mutants, of both levels through `signoff` |
| `make finish-vrf` | the partition to GDS: tree, first route, repair on it, second route, fill, final report (variant `final`) |
| `make abstract-vrf-top` | the partition's LEF and its Liberty view at each corner, each in a session of its own |
| `make finish-top` | the top to GDS on those views: tree, first route, repair on it, second route, fill, final report (variant `final`) |
| `make picture-vrf-routed`, `make picture-top-routed` | a picture of each level's routed database (`VRF_FINAL_VARIANT`, `TOP_WORK` and `TOP_FINAL_VARIANT` choose the layout) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level (the partition's beside the top's flow, the top's after both), the kit-update ECO of both levels with their own `signoff run`, the hand-off views of both versions, then the own checks and their self-tests; `SIGNOFF_FLAGS=--record` records the figures |
| `make scan-shift-vrf`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make scan-inputs-vrf`, `make scan-inputs-top` | every scan input reaches only SI pins of scan flops on `scan_en` (the proof behind the top's `func` exception) |
| `make flat-timing` | flat timing of both levels' final netlists and SPEF, one corner and mode a session |
| `make check-targets-vrf`, `make check-targets-top`, `make clock-report-vrf`, `make clock-report-top` | the targets that sign-off does not measure, and the clock trees |
| `make kit-update`, `make kit-update-check`, `make kit-update-selftest` | the updated platform copy under `build/kit`, its check, and the check's self-test |
| `make eco-vrf`, `make eco-check`, `make eco-check-selftest` | the partition's kit-update ECO on its routed database, to GDS and views, and the ECO's own check |
| `make eco-top`, `make eco-top-check`, `make eco-top-check-selftest` | the top's kit-update ECO on its routed database and the partition's ECO views, to GDS, and its own check |
| `make flat-timing-eco` | flat timing of both levels' ECO netlists and SPEF, as `make flat-timing` (in `build/flat-eco`) |
| `make handoff`, `make handoff-eco` | the hand-off folders of the frozen design and of the ECO under `build/handoff`, one a level: database, GDS, netlist, SPEF a corner, resolved SDC a mode, the partition's LEF and Liberty, the ECO's scripts, a README and a manifest |
| `make handoff-check`, `make handoff-check-eco`, `make handoff-check-selftest` | every hand-off file present, of its kind and as the manifest gives it, and the check's self-test on a damaged copy |
| `make model` | the Murphi models (outside CI) |

CI (`.ci/run`) installs the Debian packages it uses and runs `make ci`.
