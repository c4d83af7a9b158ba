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

![Placed partition wcs_vrf](doc/wcs_vrf_placed.png)

The placed partition, `wcs_vrf` run 7 (`make picture-vrf`): eight register
bank macros in one row as four pairs whose pins face the shared channels,
request decode on the west, operand registers on the east. The placed top
(`wcs_top` run r4, `make picture-top`) is `doc/wcs_top_placed.png`.

## Status

The design is **not signed off**. `make signoff` ran whole from a clean
checkout at commit d81c058 in 238 minutes (`runs/clean-pass-2.rst`): the
partition reads SIGNOFF OPEN (24 checks pass; setup, hold and slew on a few
inputs and one TT clock pin stand in `signoff/pending`), the top SIGNOFF
FAIL on a stale pending row alone (24 pass; its `clocks` check itself
passes), and every own script passes except the top's clock report. Review
finding DR-10 holds in that run's flat timing. The commits after it (the
endpoint hold pad, the top tree's hub drivers and wide M7, the top's ECO)
were run on their own (top routes 7 and 8), not from a clean checkout.
Every figure below names its run.

**Partition clock tree.** The partition has a tree of its own
(`flow/wcs_vrf/clock_tree.tcl`, with the shared procedures in
`flow/common`): the 27 clock gates copied to each cluster of their registers,
leaf buffers, taps and a seven-level trunk from a root at the `clk` pin,
balanced by measurement at the tree stage and again on the global route
(`runs/wcs_vrf-clock-tree-1.rst`). Clock tree 5, the committed tree, meets
the register skew target at sign-off (57.5 ps against 60 ps; the stock tree
builder gave 272.8 ps) with port registers within 32.8 ps of their mean. The
repair round on the routed partition, which had stopped on clock trees 4 and
5 with RSZ-0074, now estimates the nets that it changes by placement and
keeps its buffers, and repairs with a slew and a setup margin (commit
d81c058). What is left at sign-off: setup -22.0 ps on the swap-in inputs,
hold -12.0 ps on a few west inputs, 5 slew pins and one register clock pin
at 61.9 ps at TT (variants `treefinal5` and `treefinal6`).

**Top clock structure.** The top now has a tree of its own as well
(`flow/wcs_top/clock_tree.tcl`, doc/plan.rst Clocking): a spine from the
`clk` pin to a hub in the middle region, branches of equal stages to the four
partition pins, and the top's registers, gates and store SRAMs on a tree like
the partition's behind a delay chain that matches the partitions' insertion,
trimmed at both corners at the tree stage, on the global route and on the
extracted first route. On top route 7 (`runs/wcs_top-route-7.rst`, on
clock tree 5's views) review finding DR-10 holds in flat timing for the first
time (partition I and O registers -39.0 to +20.2 ps from the mean at SS,
-26.0 to +18.4 ps at FF), hold passes at every corner at sign-off, the top's
port registers lie within 41.5 ps of their mean, and setup is -29.9 ps (drain
data from `u_vrf0` into the store). Hold misses that the resizer leaves on
paths from input ports are padded at their endpoints (`flow/common/hold_pad.tcl`).
Top route 8 added a hub driver for each branch and wide M7 on the nets that
cross a partition: the four partitions then lie within 3.3 ps of each other
in flat timing and every spine and branch pin is under the 100 ps clock
slew limit; two of its changes made things worse and were undone (see the
record).

**Kit update and ECOs.** `make kit-update` builds the updated platform under
`build/kit` and its own check counts the change
(`runs/kit-update-size.rst`). Both levels have their ECO as scripted stages
on the routed database with their own sign-off configuration
(`signoff/wcs_vrf_eco.toml`, `signoff/wcs_top_eco.toml`): on partition route
4, no banned cell left, 1.75% of instances changed, setup -4.7 ps
(`runs/wcs_vrf-eco-1.rst`); on top route 6, no banned cell left, 4.24%
changed, setup -66.2 ps and hold -55.0 ps with the updated rules, which route
6 itself missed before the ECO (`runs/wcs_top-eco-1.rst`). Neither ECO has run
on the closing databases, and `make signoff` does not run them yet.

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
| partition setup, SS, extracted, sign-off | 0 | -22.0 ps (7 endpoints, north inputs into the swap-in entries; clock tree 3: -9.2 ps) | clock tree 5, variant `treefinal6`, `runs/wcs_vrf-clock-tree-1.rst` |
| partition hold, every corner, sign-off | 0 | -12.0 ps at SS, -4.6 ps at FF (3 and 17 endpoints, west inputs into the I registers); the endpoint pad since clears them on the same first route (variant `treefinal7`) | clock tree 5, `treefinal6` |
| partition port registers within 5% of the mean clock arrival | 45.45 ps | 32.8 ps at SS (none of 3,410 over; route 4: 95.8 ps) | clock tree 5, `treefinal5` |
| partition register clock pin slew at TT | 60 ps | 61.9 ps (1 of 7,384 over, behind a clock gate copy with two registers 25 um apart; route 4: 244.3 ps) | clock tree 5, `treefinal5` |
| partition register clock skew at SS, sign-off | 60 ps (tree target) | 57.5 ps (route 4: 272.8 ps) | clock tree 5, `treefinal5` |
| partition pins over the slew limit, SS | none | 5, worst 367.7 ps (`treefinal5` without the repair's slew margin: 25) | clock tree 5, `treefinal6` |
| partition clock insertion at SS (mean register) | about 250 ps (tree target) | 354.7 ps | clock tree 5, `treefinal5` |
| partition DRC, LVS, routing | clean | pass | clock tree 5, `treefinal5` |
| partition static IR drop | 1.0% | 0.88% (worst rail) | clock tree 5, `treefinal5` |
| macro input hold at FF (review finding DR-9) | 0 | +4.1 ps worst of 1,104 | `runs/first-pass.rst` |
| partition instances | about 27,000 | 37,302 routed without fill (26,806 placed, then 10,496 clock, hold and repair cells) | `runs/wcs_vrf-route-4.rst` |
| partition utilization | 52% | 52.5% at the floorplan, 58% routed | `wcs_vrf` run 7, route 4 |
| partition outline | 2.5:1 | 274.05 x 109.62 um (2.500:1) | `make check-targets-vrf`, route 4 |
| SLVT share | at most 35% | 6.2% of the partition's logic cells | `make check-targets-vrf`, route 4 |
| scan shift through every chain | pass | partition 8 of 8 chains (923 flops each) | `make scan-shift-vrf`, route 4 |
| clock-path slew in the SDC, every tree pin | 100 ps | partition 105.2 ps at SS with the late derate (1 pin over, the trunk's first input; route 4: 197 pins, 252.5 ps); root repeaters since, not read on clock tree 5 | `make clock-report-vrf`, clock tree 3 |
| top setup, SS, extracted, sign-off | 0 | -29.9 ps (22 endpoints, drain data from `u_vrf0` into store bank 2; route 6: -61.1 ps) | top route 7, `runs/wcs_top-route-7.rst` |
| top hold, every corner, sign-off | 0 | passes at SS, TT and FF (+3.4 ps; route 6: -48.8 ps at FF) | top route 7 |
| top port registers within 5% of the mean clock arrival | 45.45 ps | 41.5 ps at SS (none of 41 over; route 6: 50.4 ps) | top route 7 |
| top register clock pin slew at TT | 60 ps | 45.8 ps (none over) | top route 7 |
| top pins over the slew limit, SS | none | 64 at SS, worst 224.2 ps at partition inputs behind a BUFx2 hold pad (limit 147.7 ps from the view; BUFx4f pads since), and scan enable pins at TT and FF (380.5 ps) | top route 7 |
| flat timing across both levels, slow `func` | 0 | setup -33.9 ps (drain data from `u_vrf0`), hold +8.6 ps; route 6: -64.9 and -54.1 ps | `make flat-timing`, top route 7 |
| flat timing, fast `func` | 0 | hold -6.2 ps (7 endpoints, west inputs into `u_vrf2`); route 6: -57.4 ps | `make flat-timing`, top route 7 |
| partitions' I and O registers against the mean of all core registers (review finding DR-10) | 45.45 ps | -39.0 to +20.2 ps at SS, -26.0 to +18.4 ps at FF (route 6: -61.5 to +41.7 ps) | `make flat-timing`, top route 7 |
| top static IR drop | 2.0% | 0.76% (worst rail; route 6: 0.60%) | top route 7 |
| top LVS, routing, DRC | clean | pass (DRC on 456 of 2,280 windows, as the command chooses) | `runs/wcs_top-route-4.rst` |
| top power (workload, TT) | none given | 327.6 mW, of which 303.3 mW in the macros and partitions | `runs/wcs_top-route-4.rst` |
| top instances of its own | about 18,000 | 44,872 routed without fill (27,156 cells, 17,716 taps) | `runs/wcs_top-route-4.rst` |
| top outline | 1:2.6, channels at most 12 um | 290.03 x 754.11 um (1:2.600), channels 10.81 um | `make check-targets-top`, top route 4 |
| SLVT share, top | at most 35% | 11.0% of the top's logic cells | `make check-targets-top`, top route 4 |
| scan shift through every chain, top | pass | 37 of 37 chains (32 partition chains, 4 core, 1 ring) | `make scan-shift-top`, top route 4 |
| scan inputs reach only SI pins on `scan_en` | pass | partition 8 of 8, top 37 of 37 | `make scan-inputs-vrf`, `make scan-inputs-top`, routes 4 |
| clock-path slew in the SDC, top | 100 ps | 113.2 ps at SS (4 core tree pins over, at the far ends of runs over a partition and of the hub's net; route 6: 29 pins, 176.4 ps); the ring tree passes (98.3 ps) | `make clock-report-top`, top route 7 |
| kit update: banned cells barred, M2 to M7 capacitance +10% | as specified | 33 cells in R, L and SL and 11 in SRAM barred, 6 layers and 2,865 rule values scaled; self-test fails on its four bad copies | `make kit-update-check kit-update-selftest`, `runs/kit-update-size.rst` |
| partition ECO: no banned cell left, changed instances | none, at most 5% | none left, 1.75% (574 instances) | `make eco-vrf eco-check` on partition route 4, `runs/wcs_vrf-eco-1.rst` |
| top ECO: no banned cell left, changed instances | none, at most 5% | none left, 4.24% (1,391 of 32,834), no macro, partition or port moved | `make eco-top eco-top-check` on top route 6, `runs/wcs_top-eco-1.rst` |
| partition ECO timing with the updated rules, sign-off | 0 | setup -4.7 ps, hold -2.4 ps, 37 slew pins; port skew 102.2 ps (the tree is route 4's) | `runs/wcs_vrf-eco-1.rst` |
| four-state simulation, control outputs known after reset | no unknown | passes | `make xcheck` |

## Open items and known weaknesses

- Partition setup on the swap-in inputs (`sw_in_data` into the swap-in
  entries, -22.0 ps on clock tree 5): each input bit fans out to eight entry
  flops spread over the north band, behind the hold cells that the input's
  zero minimum delay calls for.
- The repair round on the routed database estimates the nets that it changes
  by placement (the global route's trees stopped it with RSZ-0074), and its
  estimate was about 29 ps optimistic on the swap-in paths and let 25 slews
  through on clock tree 5, so it repairs with a 10 ps setup and a 15% slew
  margin. Each level's repair runs once, in a session of its own, followed
  by a fresh detailed route of every net.
- The partition's tree misses its insertion target (354.7 ps against about
  250 ps) and one register clock pin reads 61.9 ps at TT against 60 ps.
- The top's setup misses on drain data from `u_vrf0` into the store
  (-29.9 ps on top route 7), the longest swap-bus run.
- The top's tree cannot bring its registers and the partitions together at
  both corners: the chain's buffers fall to about half their delay at FF and
  the partitions' insertion to 64%, so the partitions sit about 10 ps early
  at SS and 28 ps late at FF against the top's registers. DR-10 still holds,
  because the four partitions track each other.
- The top's insertion delay is about 760 ps at SS against a target of about
  450 ps (the partitions' own 338 ps, about 380 um of spine from the north
  pin, and a chain to match).
- Clock-path slew at the top: on top route 7 four tree pins read 104.7 to
  113.2 ps at SS at the ends of the 117 um runs of M7 over a partition and
  of the hub's net; with wide M7 and hub drivers (top route 8) those pins
  pass (82.2 ps worst), but the ring tree's root net from the north pin read
  174.7 ps, as the tree builder left about 380 um of it unbuffered.
- The swap command and phase registers beyond the partitions read 89 to
  228 ps late on the extracted first route where the global route had them
  early. Feeding them from higher up on that reading broke setup on their
  inputs (top route 8), leaving them alone broke hold (variant `final3`),
  and taking out their trims, as top route 7 and the clean run did, signed
  off; the trim on the extracted route does that now. Keeping those
  registers in the middle region would remove the question.
- The scan enable pins of some top registers miss the slew limit (423 ps on
  top route 8) although the repair round releases `scan_en` for its slew
  repair; not understood.
- Hold left by the resizer on input paths is padded at the endpoints by
  `hold_pad.tcl` with BUFx2 cells. In front of a partition pin such a pad
  gives the pin a 224 ps edge against the view's 148 ps limit (64 pins on top
  route 7); BUFx4f pads cost too much setup (top route 8). A pad whose last
  cell is strong is the next step.
- Balancing on the global route can only move buffers: a cell changed on an
  incrementally routed design stops the resizer with EST-0104
  (`runs/wcs_vrf-clock-tree-1.rst`).
- Both ECOs take up every signal wire and route again; the top's ECO ran on
  top route 6 (with the views of partition clock tree 1), whose setup, hold,
  slew and port skew already failed before it, and its equivalence is not
  proved. Neither ECO has run on a closing database, and `make signoff` does
  not run them yet.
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
- Top route 7 and the variants of partition clock tree 5 were signed off on
  the timing and layout groups only (treefinal5 whole); DRC, LVS,
  equivalence and the bench ran on them only through the clean run.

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
