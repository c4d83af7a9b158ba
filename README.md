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

The design is **not signed off**. `make signoff` was run once from a clean
checkout (commit 3a9b1f1, `runs/clean-pass.rst`): it built both levels from
the RTL to GDS in 175 minutes, ran the whole `signoff run` on each level and
the project's own checks. Both levels read SIGNOFF OPEN there (every miss
under a row of `signoff/pending`); the command ended with status 2 because
one self-test case needed a file that a clean checkout does not have, which
has since been fixed but not yet shown by a second clean run.

The commits after it change the top (RTL change since the freeze, a repair
round on the routed top, the partition's supply straps in pieces in its
abstract, no setup check from the scan inputs in `func`), and top route 4
(`runs/wcs_top-route-4.rst`) was built with them, stage by stage in one work
folder, not from a clean checkout. Its sign-off: 23 checks pass, among them
DRC, LVS, routing, IR drop (0.52% VDD, 1.22% VSS) and equivalence; setup
(-24.4 ps), hold (-12.4 ps), slew (62 pins) and the port registers' clock
spread (48.7 ps against 45.45) stay open. Three checks failed in that run
for reasons mended after it: a `[[crossing]]` entry for the scan inputs, the
pending row of `rtl` (whose comparison with the RTL passed) and `levels`
(the partition's report predated the RTL change). Run again on the same
layout, crossings and `rtl` pass and `levels` is open on the partition
(`runs/wcs_top-route-4.rst`). The partition is unchanged (route 4; the clean
run gave the same final netlist and sign-off figures).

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
| partition setup, SS, extracted, sign-off | 0 | -16.8 ps (25 endpoints, north inputs into the swap-in entries) | `runs/first-pass.rst`, same in `runs/clean-pass.rst` |
| partition hold, every corner, sign-off | 0 | +0.3 ps (passes) | `runs/first-pass.rst` |
| partition port registers within 5% of the mean clock arrival | 45.45 ps | 95.8 ps at SS (630 of 3,410 over) | `runs/first-pass.rst` |
| partition register clock pin slew at TT | 60 ps | 244.3 ps (6 of 7,384 over) | `runs/first-pass.rst` |
| partition DRC, LVS, routing | clean | pass | `runs/first-pass.rst` |
| partition static IR drop | 1.0% | 0.78% VDD, 0.74% VSS | `runs/first-pass.rst` |
| macro input hold at FF (review finding DR-9) | 0 | +4.1 ps worst of 1,104 | `runs/first-pass.rst` |
| partition instances | about 27,000 | 37,302 routed without fill (26,806 placed, then 10,496 clock, hold and repair cells) | `runs/wcs_vrf-route-4.rst` |
| partition utilization | 52% | 52.5% at the floorplan, 58% routed | `wcs_vrf` run 7, route 4 |
| partition outline | 2.5:1 | 274.05 x 109.62 um (2.500:1) | `make check-targets-vrf`, route 4 |
| SLVT share | at most 35% | 6.2% of the partition's logic cells | `make check-targets-vrf`, route 4 |
| scan shift through every chain | pass | partition 8 of 8 chains (923 flops each) | `make scan-shift-vrf`, route 4 |
| clock-path slew in the SDC, every tree pin | 100 ps | partition 252.5 ps at SS (197 pins over) | `make clock-report-vrf`, route 4 |
| top setup, SS, extracted, sign-off | 0 | -24.4 ps (25 endpoints, drain data from `u_vrf2` into the store SRAMs) | `runs/wcs_top-route-4.rst` |
| top hold, every corner, sign-off | 0 | -12.4 ps at FF (8 endpoints, north swap command inputs into the command registers) | `runs/wcs_top-route-4.rst` |
| top port registers within 5% of the mean clock arrival | 45.45 ps | 48.7 ps at SS (15 of 41 over) | `runs/wcs_top-route-4.rst` |
| top register clock pin slew at TT | 60 ps | 78.9 ps (1 of 2,226 over) | `runs/wcs_top-route-4.rst` |
| top pins over the slew limit, SS | none | 62, worst 384.7 ps | `runs/wcs_top-route-4.rst` |
| flat timing across both levels, slow `func` | 0 | setup -279.8 ps (the fill data from the top into `u_vrf3`'s swap-in entries), hold -37.7 ps | `make flat-timing`, top route 4 |
| flat timing, fast `func` | 0 | hold -32.7 ps | `make flat-timing`, top route 4 |
| partitions' I and O registers against the mean of all core registers (review finding DR-10) | 45.45 ps | -82.2 to +90.7 ps at SS, -80.1 to +89.1 ps at FF | `make flat-timing`, top route 4 |
| top static IR drop | 2.0% | 0.52% VDD, 1.22% VSS | `runs/wcs_top-route-4.rst` |
| top LVS, routing, DRC | clean | pass (DRC on 456 of 2,280 windows, as the command chooses) | `runs/wcs_top-route-4.rst` |
| top power (workload, TT) | none given | 327.6 mW, of which 303.3 mW in the macros and partitions | `runs/wcs_top-route-4.rst` |
| top instances of its own | about 18,000 | 44,872 routed without fill (27,156 cells, 17,716 taps) | `runs/wcs_top-route-4.rst` |
| top outline | 1:2.6, channels at most 12 um | 290.03 x 754.11 um (1:2.600), channels 10.81 um | `make check-targets-top`, top route 4 |
| SLVT share, top | at most 35% | 11.0% of the top's logic cells | `make check-targets-top`, top route 4 |
| scan shift through every chain, top | pass | 37 of 37 chains (32 partition chains, 4 core, 1 ring) | `make scan-shift-top`, top route 4 |
| scan inputs reach only SI pins on `scan_en` | pass | partition 8 of 8, top 37 of 37 | `make scan-inputs-vrf`, `make scan-inputs-top`, routes 4 |
| clock-path slew in the SDC, top | 100 ps | 195.2 ps at SS (36 core and 1 ring tree pins over) | `make clock-report-top`, top route 4 |
| four-state simulation, control outputs known after reset | no unknown | passes | `make xcheck` |

## Open items and known weaknesses

- The routed clock trees spread much wider than the tree stage estimates
  (partition: 92 ps estimated, about 270 ps routed at SS). The cause is
  measured in `runs/wcs_vrf-cts-explore-2.rst`: leaf nets route on M2 and M3,
  and the extracted clock wires carry 48.5 ohm/um and 0.34 fF/um against the
  M5 values that the tree is built for. Built for the extracted values, the
  stock tree builder itself spreads 178 to 253 ps, so the partition needs a
  clock structure of its own (a trunk to gates near its middle, short
  leaves). This is the cause of the partition's port-register spread, its
  clock slew misses and its setup miss, and of DR-10 in flat timing.
- The top's command registers behind the north swap command ports are
  clocked about 50 ps after the mean, which costs hold at FF on 8 endpoints
  and puts 15 of 41 port registers beyond 45.45 ps.
- The drain data from the partitions into the store SRAMs misses setup by up
  to 24.4 ps on 25 endpoints at the top after one repair round.
- The top's IR figures rest on the partition's supply straps being given in
  pieces in its abstract (`doc/plan.rst`, Power): the analysis puts a pin
  shape's current at its middle, and with whole straps 21 of 24.7 mV of the
  top's VDD drop fell on the partition's own strap (top route 2).
- In the top's `func` mode the scan inputs carry no setup check; the reason
  is in the SDC and `make scan-inputs-top` proves it. The `[[crossing]]`
  entry that this calls for (scheme `static`, taken on its reason) was added
  after top route 4's full sign-off run.
- The partition's repair and the top's run once on the routed database, each
  in a session of its own followed by a fresh detailed route. Routing again
  in the session that had opened the routed database left a dirty layout
  (`runs/wcs_vrf-route-3.rst`).
- The top holds 27,156 cells of its own (and 17,716 taps) against the
  estimate of 18,000 (port buffers and the repeaters of the swap buses over
  the partitions).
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
- The work folder `build/wcs_top` that held top routes 2 and 3 was rebuilt
  in part by a stray `make` on changed sources; top route 4 lives in its own
  folder, and its figures are recorded in `runs/signoff.csv`.
- `make signoff` has been run from a clean checkout once (commit 3a9b1f1),
  with the self-test miss described above; the top route 4 flow has not
  been run from a clean checkout.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level (the partition's beside the top's flow, the top's after both), then the own checks and their self-tests; `SIGNOFF_FLAGS=--record` records the figures |
| `make scan-shift-vrf`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make scan-inputs-vrf`, `make scan-inputs-top` | every scan input reaches only SI pins of scan flops on `scan_en` (the proof behind the top's `func` exception) |
| `make flat-timing` | flat timing of both levels' final netlists and SPEF, one corner and mode a session |
| `make check-targets-vrf`, `make check-targets-top`, `make clock-report-vrf`, `make clock-report-top` | the targets that sign-off does not measure, and the clock trees |
| `make model` | the Murphi models (outside CI) |

CI (`.ci/run`) installs the Debian packages it uses and runs `make ci`.
