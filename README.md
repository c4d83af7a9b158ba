# Flinders-WCS

Flinders-WCS is the vector register file and wave context swap of one GPU
compute unit, in ASAP7 at 1.1 GHz (909 ps, SS, 0.63 V, 100 C). Four hardened
SIMD partitions (`wcs_vrf`, 32 KB of registers each, eight resident waves)
sit under a top (`wcs_top`) that keeps 16 saved wave contexts in a 64 KB
store, swaps waves in and out at one row per cycle per SIMD in each
direction, and hangs on an 8-bit control ring. The design is full size from
its first synthesis: 40 SRAM macros (32 `fakeram_256x128`, 8
`fakeram7_256x256`) and about 194,000 routed instances without fill (37,302
in each partition, 44,872 of the top's own).

![Routed partition wcs_vrf](doc/wcs_vrf_routed.png)

The routed partition, variant `treefinal12` of clock tree 5 (`make
picture-vrf-routed VRF_FINAL_VARIANT=treefinal12`): eight register bank
macros in one row as four pairs whose pins face the shared channels, request
decode on the west, operand registers on the east, the swap buses from the
north face on M5 and M6. The routed top, route 9 (`make picture-top-routed
TOP_WORK=build/wcs_top9`), is `doc/wcs_top_routed.png`: the four partitions
as abstracts with the swap buses crossing them on M7, the store and swap
logic in the middle region. The placed pictures of the first pass are
`doc/wcs_vrf_placed.png` and `doc/wcs_top_placed.png`.

## Status

The design is **not signed off**. The last whole `make signoff` from a clean
checkout ran at commit d81c058 (238 minutes, `runs/clean-pass-2.rst`): the
partition read SIGNOFF OPEN, the top SIGNOFF FAIL on a stale pending row
alone, and every own script passed except the top's clock report. Since then
the repair round, the top's tree and the release build have changed, and
were run on trial layouts, not from a clean checkout. Every figure below
names its run.

**Partition.** The repair round on the routed partition had loaded the
design without the flow's don't-use list and turned 357 hold cells into the
barred `HB4xp67`, the cause of the swap-in setup miss. With the list, slew
misses buffered on the extracted values before the repair (groups bounded in
loads and span, hold cells on long wires, again after the hold repair), the
driver of a slow register clock pin sized up once, and input paths padded
to 12 ps of hold, variant `treefinal12` of clock tree 5 reads **SIGNOFF
PASS** in one whole run of sign-off (28 checks pass, the rest are not
applicable): setup +12.7 ps, hold +1.2 ps, no slew pin over, register clock
pins at most 56.5 ps at TT, port registers within 32.5 ps, DRC, LVS and
equivalence clean, and the own checks pass on it
(`runs/wcs_vrf-clock-tree-1.rst`, last sections). It is a trial layout built
by the committed flow from clock tree 5's first route, not a `make signoff`
from a clean checkout.

**Top.** The top has a clock structure of its own (`flow/wcs_top/clock_tree.tcl`,
doc/plan.rst Clocking): a spine from the `clk` pin to a hub in the middle
region, a driver and branches of equal stages for each partition pin, the
top's registers, gates and store SRAMs on a partition-style tree behind a
delay chain, wide M7 on the clock nets over the partitions, and now a root
and spine for the ring clock too. Route 9 (`runs/wcs_top-route-9.rst`, route
8's placement from the tree stage) passes the own clock report at every mode
and corner for the first time (core tree worst 80.5 ps, ring tree 85.0 ps
against 100 ps). Taken through the mended repair round (variant `final2`),
it passes hold at every corner, the `clocks` group and IR at sign-off, and
DR-10 holds in flat timing (-40.6 to +20.2 ps at SS); setup misses by
23.1 ps on the drain data into the store, 4 slew pins remain (328.2 ps at
worst), and flat timing misses setup by 27.3 ps and hold at FF by 1.9 ps
(`shift`: 5.6 ps) on west inputs into the partitions. It is built on the
views of partition clock tree 5 (`treefinal5`), not yet on `treefinal12`.

**Kit update, ECOs and release build.** `make kit-update` builds the
updated platform under `build/kit` (`runs/kit-update-size.rst`). Both levels
have their ECO as scripted stages on the routed database with their own
sign-off configuration, and `make signoff` now builds the kit update, both
ECOs (the top's on the partition's ECO views), their sign-off, flat timing
of the ECO and hand-off folders of both versions with their own check
(commit 1dd5b00; not yet run end to end). The partition's ECO on
`treefinal9` changes 0.96% of the instances, leaves no banned cell, passes
slack and the frozen items, and misses 8 slew pins and one TT clock pin at
62.8 ps with the raised capacitance (`runs/wcs_vrf-eco-2.rst`). The top's
ECO on top route 9 `final2`, on those partition ECO views, changes 4.10% of
the instances, leaves no banned cell and moves no macro or port; with the
raised capacitance setup falls to -124.4 ps on the drain data, hold to
-13.8 ps at FF, and 17 slew pins miss (`runs/wcs_top-eco-2.rst`).

The RTL was frozen at commit 54c1c00; one change since (commit 8885efd,
reason in the plan's RTL freeze section) packs the context table's arrays
for the register comparison with the RTL.

| target | limit | measured | run |
|---|---|---|---|
| operand read latency | 5 cycles | 5 | sign-off `bench`, top route 4 run |
| swap of one context on all four SIMDs, execution idle | 144 cycles | 141 (worst start phase) | sign-off `bench`, same run |
| swap under execution taking all banks 2 cycles in 10 | 180 cycles | 171 | sign-off `bench`, same run |
| mutants caught, wcs_top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, top route 4 run |
| line and branch coverage, wcs_top | 90% | 100% (605 lines), 100% (204 branches) | sign-off `coverage`, top route 4 run |
| mutants caught, wcs_vrf | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants`, partition route 4 run |
| line and branch coverage, wcs_vrf | 90% | 100% (214 lines), 100% (74 branches) | sign-off `coverage`, partition route 4 run |
| partition setup, SS, extracted, sign-off | 0 | +12.7 ps (clean run of d81c058: -22.0 ps on the swap-in inputs) | clock tree 5, variant `treefinal12`, `runs/wcs_vrf-clock-tree-1.rst` |
| partition hold, every corner, sign-off | 0 | +1.2 ps at FF, +7.1 ps at TT, +10.3 ps at SS (clean run of d81c058: -12.0 ps at SS) | clock tree 5, `treefinal12` |
| partition port registers within 5% of the mean clock arrival | 45.45 ps | 32.5 ps at SS (none of 3,410 over; route 4: 95.8 ps) | clock tree 5, `treefinal12` |
| partition register clock pin slew at TT | 60 ps | 56.5 ps (none of 7,384 over; the gate copy behind the former 61.9 ps pin is an ICGx5; route 4: 244.3 ps) | clock tree 5, `treefinal12` |
| partition register clock skew at SS, sign-off | 60 ps (tree target) | 58.8 ps (route 4: 272.8 ps) | clock tree 5, `treefinal12` |
| partition pins over the slew limit, every corner | none | none (`treefinal9`: 7, `treefinal6`: 5) | clock tree 5, `treefinal12` |
| partition clock insertion at SS (mean register) | about 250 ps (tree target) | 354.2 ps | clock tree 5, `treefinal12` |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass; DRC, LVS, equivalence, bench, mutants, coverage among them) | clock tree 5, `treefinal12`, `build/signoff/wcs_vrf_tree12_full` |
| partition static IR drop | 1.0% | 0.89% (worst rail) | clock tree 5, `treefinal12` |
| macro input hold at FF (review finding DR-9) | 0 | +4.1 ps worst of 1,104 | `runs/first-pass.rst` |
| partition instances | about 27,000 | 37,302 routed without fill (26,806 placed, then 10,496 clock, hold and repair cells) | `runs/wcs_vrf-route-4.rst` |
| partition utilization | 52% | 52.5% at the floorplan, 58% routed | `wcs_vrf` run 7, route 4 |
| partition outline | 2.5:1 | 274.05 x 109.62 um (2.500:1) | `make check-targets-vrf`, route 4 |
| SLVT share | at most 35% | 6.2% of the partition's logic cells | `make check-targets-vrf`, route 4 |
| scan shift through every chain | pass | partition 8 of 8 chains (923 flops each) | `make scan-shift-vrf`, route 4 |
| clock-path slew in the SDC, every tree pin | 100 ps | partition 105.2 ps at SS with the late derate (1 pin over, the trunk's first input; route 4: 197 pins, 252.5 ps); root repeaters since, not read on clock tree 5 | `make clock-report-vrf`, clock tree 3 |
| top setup, SS, extracted, sign-off | 0 | -23.1 ps (20 endpoints, drain data from `u_vrf0` into store bank 0; route 7: -29.9 ps) | top route 9, variant `final2`, `runs/wcs_top-route-9.rst` |
| top hold, every corner, sign-off | 0 | passes at SS, TT and FF (+1.1 ps at FF) | top route 9 `final2` |
| top port registers within 5% of the mean clock arrival | 45.45 ps | 35.5 ps at SS (none of 41 over; route 6: 50.4 ps) | top route 9 `final2` |
| top register clock pin slew at TT | 60 ps | 45.4 ps (none over) | top route 9 `final2` |
| top pins over the slew limit, SS | none | 4, worst 328.2 ps at the store's write-data selects (route 7: 64) | top route 9 `final2` |
| flat timing across both levels, slow `func` | 0 | setup -27.3 ps (drain data into the store), hold +8.6 ps; route 7: -33.9 ps | `make flat-timing`, top route 9 `final2` on `treefinal5` |
| flat timing, fast `func` | 0 | hold -1.9 ps (west inputs into the partitions; `shift`: -5.6 ps); route 7: -6.2 ps | `make flat-timing`, top route 9 `final2` |
| partitions' I and O registers against the mean of all core registers (review finding DR-10) | 45.45 ps | -40.6 to +20.2 ps at SS, -24.1 to +17.1 ps at FF (route 6: -61.5 to +41.7 ps) | `make flat-timing`, top route 9 `final2` |
| top static IR drop | 2.0% | 0.77% (worst rail; route 6: 0.60%) | top route 9 `final2` |
| top LVS, routing, DRC | clean | pass (DRC on 456 of 2,280 windows, as the command chooses) | `runs/wcs_top-route-4.rst` |
| top power (workload, TT) | none given | 327.6 mW, of which 303.3 mW in the macros and partitions | `runs/wcs_top-route-4.rst` |
| top instances of its own | about 18,000 | 44,872 routed without fill (27,156 cells, 17,716 taps) | `runs/wcs_top-route-4.rst` |
| top outline | 1:2.6, channels at most 12 um | 290.03 x 754.11 um (1:2.600), channels 10.81 um | `make check-targets-top`, top route 4 |
| SLVT share, top | at most 35% | 11.0% of the top's logic cells | `make check-targets-top`, top route 4 |
| scan shift through every chain, top | pass | 37 of 37 chains (32 partition chains, 4 core, 1 ring) | `make scan-shift-top`, top route 4 |
| scan inputs reach only SI pins on `scan_en` | pass | partition 8 of 8, top 37 of 37 | `make scan-inputs-vrf`, `make scan-inputs-top`, routes 4 |
| clock-path slew in the SDC, top | 100 ps | passes at every mode and corner: core tree 80.5 ps, ring tree 85.0 ps at SS (route 7: 4 pins over, 113.2 ps; route 8: ring root 175.0 ps) | `make clock-report-top`, top route 9 `final2` |
| kit update: banned cells barred, M2 to M7 capacitance +10% | as specified | 33 cells in R, L and SL and 11 in SRAM barred, 6 layers and 2,865 rule values scaled; self-test fails on its four bad copies | `make kit-update-check kit-update-selftest`, `runs/kit-update-size.rst` |
| partition ECO: no banned cell left, changed instances | none, at most 5% | none left, 0.96% (263 of 27,313) on `treefinal9`; 1.75% on route 4 | `make eco-vrf-views eco-check` on `treefinal9`, `runs/wcs_vrf-eco-2.rst` |
| top ECO: no banned cell left, changed instances | none, at most 5% | none left, 4.10% (1,444 of 35,185), no macro, partition or port moved | `make eco-top-route eco-top-check` on top route 9 `final2` with the ECO views of `treefinal9`, `runs/wcs_top-eco-2.rst` |
| top ECO timing with the updated rules, sign-off | 0 | setup -124.4 ps (397 endpoints), hold -13.8 ps at FF, 17 slew pins; `clocks` and frozen items pass | `runs/wcs_top-eco-2.rst` |
| partition ECO timing with the updated rules, sign-off | 0 | on `treefinal9`: setup +17.9 ps, hold +2.6 ps, 8 slew pins, one TT clock pin at 62.8 ps | `runs/wcs_vrf-eco-2.rst` |
| four-state simulation, control outputs known after reset | no unknown | passes | `make xcheck` |

## Open items and known weaknesses

- The repair round on the routed database estimates every net by placement,
  and on that estimate it passes nets that the extraction shows over the
  slew limit. It now buffers those nets on the extracted values before the
  repair, and hold cells on long wires before and after its hold repair, but
  a net that passes on the first route can still miss after the second one.
  Each level's repair runs once, in a session of its own, followed by a fresh
  detailed route of every net.
- The partition's tree misses its insertion target (354.2 ps against about
  250 ps on `treefinal12`).
- The top's setup misses on the drain data from the outer partitions into
  the store (-23.1 ps on top route 9 `final2`, -54.5 ps on route 9 with the
  round before): the runs over the partitions take about 190 ps each and the
  store's write-data selects see slow edges. The same placement, tree script
  and round gave -77.0 ps on the next first route (`build/wcs_top10`, on the
  views of `treefinal12`) and -70.6 and -91.4 ps on route 8's, so the drain
  setup moves by some 70 ps with the route over the partitions.
- Flat timing at FF misses hold by 1.9 ps (`shift`: 5.6 ps) on west inputs
  into the partitions (top route 9 `final2`), which sign-off at the top
  passes.
- The top's tree cannot bring its registers and the partitions together at
  both corners: the chain's buffers fall to about half their delay at FF and
  the partitions' insertion to 64%. DR-10 still holds, because the four
  partitions track each other.
- The top's insertion delay is about 797 ps at SS (top route 9) against a
  target of about 450 ps (the partitions' own 354 ps, about 380 um of spine
  from the north pin, and a chain to match).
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
- Both ECOs take up every signal wire and route again. The partition's ECO
  on `treefinal9` misses 8 slew pins and one TT clock pin with the raised
  capacitance; the top's ECO on route 9 `final2` misses setup by 124.4 ps,
  hold by 13.8 ps and 17 slew pins, and its equivalence is not proved. `make signoff` runs both, but has not yet been run whole with
  them.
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
- The trial layouts of this stage (partition `treefinal7` to `treefinal12`,
  top routes 8 and 9 and their variants) were signed off on the timing and
  layout groups; the rest of sign-off ran on `treefinal12` only
  (`runs/wcs_vrf-clock-tree-1.rst`). DRC, LVS, equivalence and the bench ran
  on the top only through the clean run of d81c058.

`SWAP_DEPTH` is 8 (the plan derives why 6 is the least that works and 8 the
least that keeps the rate under execution traffic).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and the swap protocol models (`models.rst`) |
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
