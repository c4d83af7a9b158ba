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

The routed partition of release 1.0 (its final netlist is byte for byte the
trial variant `treefinal12`, which `make picture-vrf-routed
VRF_FINAL_VARIANT=treefinal12` drew): eight register bank macros in one row
as four pairs whose pins face the shared channels, request decode on the
west, operand registers on the east, the swap buses from the north face on
M5 and M6. The routed top of release 1.0 (`make picture-top-routed` on the
release run's top) is `doc/wcs_top_routed.png`: the four partitions as
abstracts with the swap buses crossing them on M7, the store and swap logic
in the middle region. The placed pictures of the first pass are
`doc/wcs_vrf_placed.png` and `doc/wcs_top_placed.png`.

## Status

**Release 1.0 is commit cf6386c** (`doc/release.rst`). One `make signoff
SIGNOFF_FLAGS=--record VRF_ROUTE_THREADS=6` on a fresh clone of it built
both levels from the RTL, their kit-update ECOs and the hand-off folders of
both versions, and ran sign-off and every own check (`runs/clean-pass-3.rst`):

| configuration | verdict | open or failed |
|---|---|---|
| `wcs_vrf` | **SIGNOFF PASS** (28 checks pass) | none |
| `wcs_top` | SIGNOFF OPEN (27 pass) | setup -34.4 ps on 19 drain endpoints; 5 / 4 / 4 pins over the slew limit at SS / TT / FF |
| `wcs_vrf-eco` | SIGNOFF FAIL (26 pass) | setup -7.4 ps on 2 endpoints (no pending row); 5 slew pins at SS; one TT clock pin at 62.2 ps |
| `wcs_top-eco` | SIGNOFF FAIL (27 pass) | `levels`, because the partition ECO below it reads FAIL; setup -137.1 ps on 288 endpoints; 23 / 11 / 9 slew pins |

Every own check passed except flat timing of both versions, which stands
open under its rows in `signoff/pending`: slow `func` setup -38.0 ps on the
frozen design and -140.4 ps on the ECO, ECO fast `func` hold -3.9 ps.

So the partition is signed off from a clean checkout; the top and both ECOs
are not, and the release goes on from the routed databases of that run,
which are not signed off at the top or after the ECO.

The top's setup and slew misses have a found cause: the global route sent 42
of the nets that cross a partition round its edge on M2 to M5 instead of
over it on M7, the drain data among them. Since the release, the flow takes
no share of M7 for the global route over the partitions (commit bc38206); the
top rebuilt that way from the tree stage on the same partition views reads
setup -16.5 ps, no slew pin over and hold +7.4 ps (`runs/wcs_top-route-10.rst`).
That layout is a trial, not a clean run.

The RTL was frozen at commit 54c1c00; one change since (commit 8885efd,
reason in the plan's RTL freeze section) packs the context table's arrays
for the register comparison with the RTL.

Figures below are from the release run unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| operand read latency | 5 cycles | 5 | sign-off `bench`, release run |
| swap of one context on all four SIMDs, execution idle | 144 cycles | 141 (worst start phase) | sign-off `bench`, release run |
| swap under execution taking all banks 2 cycles in 10 | 180 cycles | 171 | sign-off `bench`, release run |
| mutants caught, wcs_top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, release run |
| line and branch coverage, wcs_top | 90% | 100% (605 lines), 100% (204 branches) | sign-off `coverage`, release run |
| mutants caught, wcs_vrf | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants`, release run |
| line and branch coverage, wcs_vrf | 90% | 100% (214 lines), 100% (74 branches) | sign-off `coverage`, release run |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass; DRC, LVS, equivalence, bench, mutants, coverage among them) | release run |
| partition setup, SS, extracted, sign-off | 0 | +12.7 ps | release run |
| partition hold, every corner, sign-off | 0 | +1.2 ps at FF, +7.1 ps at TT, +10.3 ps at SS | release run |
| partition port registers within 5% of the mean clock arrival | 45.45 ps | 32.5 ps at SS (none of 3,410 over; route 4: 95.8 ps) | release run |
| partition register clock pin slew at TT | 60 ps | 56.5 ps (none of 7,384 over) | release run |
| partition register clock skew at SS | 60 ps (tree target) | 58.8 ps across each partition's registers in flat timing; 63.4 ps in the own clock report, which applies the late derate (route 4: 272.8 ps) | `make flat-timing`, `make clock-report-vrf`, release run |
| partition pins over the slew limit, every corner | none | none (worst 313.5 ps at SS) | release run |
| partition clock insertion at SS (mean register) | about 250 ps (tree target) | 380.8 ps with the late derate in the own clock report; 354.2 ps mean port register at sign-off; 233.3 ps at FF | `make clock-report-vrf`, release run |
| partition static IR drop | 1.0% | 0.89% (worst rail) | release run |
| macro input hold at FF (review finding DR-9) | 0 | +4.1 ps worst of 1,104 | `runs/first-pass.rst` |
| partition instances | about 27,000 | 27,333 logic cells and 8 macros routed, with 60,494 fill, decap and tap cells (route 4: 37,302 without fill) | `make check-targets-vrf`, release run |
| partition utilization | 52% | 52.5% at the floorplan, 55.9% routed (cells, taps and macros) | `make check-targets-vrf`, release run |
| partition outline | 2.5:1 | 274.05 x 109.62 um (2.500:1) | `make check-targets-vrf`, release run |
| SLVT share | at most 35% | 5.9% of the partition's logic cells | `make check-targets-vrf`, release run |
| scan shift through every chain | pass | partition 8 of 8 chains (923 flops each) | `make scan-shift-vrf`, release run |
| clock-path slew in the SDC, every tree pin | 100 ps | partition 92.4 ps at worst (a clock gate copy), none over | `make clock-report-vrf`, release run |
| top setup, SS, extracted, sign-off | 0 | -34.4 ps (19 endpoints, drain data from `u_vrf0` and `u_vrf3` into the store); top route 10, a trial after the release: -16.5 ps | release run; `runs/wcs_top-route-10.rst` |
| top hold, every corner, sign-off | 0 | passes at SS, TT and FF (+7.6 ps at FF) | release run |
| top port registers within 5% of the mean clock arrival | 45.45 ps | 14.5 ps at SS (none of 41 over) | release run |
| top register clock pin slew at TT | 60 ps | 41.9 ps (none over) | release run |
| top pins over the slew limit, every corner | none | 5 / 4 / 4 at SS / TT / FF, worst 359.8 ps; top route 10: none | release run; `runs/wcs_top-route-10.rst` |
| flat timing across both levels, slow `func` | 0 | setup -38.0 ps (drain data into the store), hold +11.4 ps; top route 10: -13.9 ps | `make flat-timing`, release run |
| flat timing, fast `func` and `shift` | 0 | hold +3.2 ps and +3.1 ps | `make flat-timing`, release run |
| partitions' I and O registers against the mean of all core registers (review finding DR-10) | 45.45 ps | -42.0 to +21.1 ps at SS, -20.6 to +15.2 ps at FF | `make flat-timing`, release run |
| top static IR drop | 2.0% | 0.78% (worst rail) | release run |
| top LVS, routing, DRC | clean | pass (DRC on 456 of 2,280 windows, as the command chooses) | release run |
| top power (workload, TT) | none given | 330.4 mW | release run |
| top instances of its own | about 18,000 | 35,299 logic cells routed, beside 4 partitions and 8 store macros (route 4: 27,156) | `make check-targets-top`, release run |
| top outline | 1:2.6, channels at most 12 um | 290.03 x 754.11 um (1:2.600), channels 10.81 um | `make check-targets-top`, release run |
| SLVT share, top | at most 35% | 7.8% of the top's logic cells | `make check-targets-top`, release run |
| scan shift through every chain, top | pass | 37 of 37 chains (32 partition chains, 4 core, 1 ring) | `make scan-shift-top`, release run |
| scan inputs reach only SI pins on `scan_en` | pass | partition 8 of 8, top 37 of 37 | `make scan-inputs-vrf`, `make scan-inputs-top`, release run |
| clock-path slew in the SDC, top | 100 ps | passes at every mode and corner (core tree 81.1 ps at worst, ring tree 69.8 ps) | `make clock-report-top`, release run |
| top clock insertion at SS | about 450 ps | partition clock pins at 412.8 ps mean, store SRAMs at 789.9 ps (the partitions' registers about 380 ps behind their pins) | `make clock-report-top`, release run |
| kit update: banned cells barred, M2 to M7 capacitance +10% | as specified | 33 cells in R, L and SL and 11 in SRAM barred, 6 layers and 2,865 rule values scaled; self-test fails on its four bad copies | `make kit-update-check kit-update-selftest`, `runs/kit-update-size.rst` |
| partition ECO: no banned cell left, changed instances | none, at most 5% | none left (61 replaced), 0.95% (260 of 27,341) | `make eco-check`, release run |
| top ECO: no banned cell left, changed instances | none, at most 5% | none left (448 replaced), 3.83% (1,353 of 35,311), no macro, partition or port moved | `make eco-top-check`, release run |
| partition ECO timing with the updated rules, sign-off | 0 | setup -7.4 ps (2 endpoints), hold +2.3 ps, 5 slew pins at SS, one TT clock pin at 62.2 ps; frozen items, DRC, LVS and equivalence pass | release run |
| top ECO timing with the updated rules, sign-off | 0 | setup -137.1 ps (288 endpoints), 23 / 11 / 9 slew pins (worst 645.2 ps); hold, `clocks` and frozen items pass | release run |
| flat timing of the ECO, slow `func` / fast `func` | 0 | setup -140.4 ps / hold -3.9 ps | `make flat-timing-eco`, release run |
| hand-off folders of both versions | every file present and readable | frozen 13 + 9 files, ECO 22 + 18, no failure | `make handoff-check handoff-check-eco`, release run |
| four-state simulation, control outputs known after reset | no unknown | passes | `make xcheck`, release run |

## Open items and known weaknesses

- The repair round on the routed database estimates every net by placement,
  and on that estimate it passes nets that the extraction shows over the
  slew limit. It now buffers those nets on the extracted values before the
  repair, and hold cells on long wires before and after its hold repair, but
  a net that passes on the first route can still miss after the second one.
  Each level's repair runs once, in a session of its own, followed by a fresh
  detailed route of every net.
- The partition's tree misses its insertion target: 380.8 ps at SS with the
  late derate (354.2 ps mean port register at sign-off) against about
  250 ps.
- The top's setup misses on the drain data from the outer partitions into
  the store (-34.4 ps in the release run). The cause is found
  (`runs/wcs_top-route-10.rst`): the global route, taking a quarter of M7's
  tracks as of every layer, sent 42 of the nets that cross a partition round
  its edge on M2 to M5 instead of straight over it on M7. With no share taken
  from M7 (commit bc38206, after the release) the top rebuilt from the tree
  stage reads -16.5 ps, now on a west input (`wb_data[206]`) through two
  `HB4xp67` cells of the round's hold repair, and -1.2 to -3.1 ps on four
  drain endpoints. A clean run with that change is still to come.
- The top's 5 / 4 / 4 slew pins of the release run are on the same nets;
  top route 10 has none at any corner.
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
- Both ECOs take up every signal wire and route again. In the release run
  the partition's ECO misses setup by 7.4 ps on the request fanout into a
  bank channel's write-data register (no pending row, so it reads FAIL), 5
  slew pins at SS and one TT clock pin at 62.2 ps; the top's ECO misses
  setup by 137.1 ps on the drain paths that the frozen top already misses,
  and 23 / 11 / 9 slew pins, and flat timing of the ECO misses setup by
  140.4 ps and fast hold by 3.9 ps. Sign-off's equivalence passes on both
  ECOs (each ECO netlist against the frozen design's synthesis).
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
- Top route 10 (`build/wcs_top11`) was signed off on the timing and layout
  groups and flat timing only; DRC, LVS, equivalence, the bench and the scan
  checks ran on the release run's layouts, not on it.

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
