# Flinders-WCS

Flinders-WCS is the vector register file and wave context swap of one GPU
compute unit, in ASAP7 at 1.1 GHz (909 ps, SS, 0.63 V, 100 C). Four hardened
SIMD partitions (`wcs_vrf`, 32 KB of registers each, eight resident waves)
sit under a top (`wcs_top`) that keeps 16 saved wave contexts in a 64 KB
store, swaps waves in and out at one row per cycle per SIMD in each
direction, and hangs on an 8-bit control ring. The design is full size from
its first synthesis: 40 SRAM macros (32 `fakeram_256x128`, 8
`fakeram7_256x256`) and about 194,000 routed instances without fill (37,302
in each partition, 44,808 of the top's own).

![Placed partition wcs_vrf](doc/wcs_vrf_placed.png)

The placed partition, `wcs_vrf` run 7 (`make picture-vrf`): eight register
bank macros in one row as four pairs whose pins face the shared channels,
request decode on the west, operand registers on the east. The placed top
(`wcs_top` run r4, `make picture-top`) is `doc/wcs_top_placed.png`.

## Status

The design is **not signed off**. Both levels are routed to GDS and judged by
the whole `signoff run`. The partition reads SIGNOFF OPEN: 25 checks pass and
three stay open (setup -16.8 ps, 9 pins over the slew limit, and the port
registers' clock spread). The top reads SIGNOFF FAIL: 21 checks pass (DRC,
LVS, equivalence, bench, gatesim, coverage, mutants and power among them),
seven fail, and its levels check is open on the partition. Its crossings
failed only for want of `[[crossing]]` entries, which were added after the
run. Every miss stands in `signoff/pending` with its figure. The RTL is frozen
at commit 54c1c00 (see the plan); any later change to `rtl/` needs a reason
from a report, a review finding or a failing test. `make signoff` has not yet
been run end to end from a clean checkout: the figures come from the stages
run one by one, as `runs/first-pass.rst` records.

| target | limit | measured | run |
|---|---|---|---|
| operand read latency | 5 cycles | 5 | sign-off `bench`, partition route 4 run |
| swap of one context on all four SIMDs, execution idle | 144 cycles | 141 (worst start phase) | sign-off `bench`, same run |
| swap under execution taking all banks 2 cycles in 10 | 180 cycles | 171 | sign-off `bench`, same run |
| mutants caught, wcs_top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, top route 2 run |
| line and branch coverage, wcs_top | 90% | 100% (605 lines), 100% (204 branches) | sign-off `coverage`, top route 2 run |
| mutants caught, wcs_vrf | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants`, partition route 4 run |
| line and branch coverage, wcs_vrf | 90% | 100% (214 lines), 100% (74 branches) | sign-off `coverage`, partition route 4 run |
| partition setup, SS, extracted, sign-off | 0 | -16.8 ps (25 endpoints, north inputs into the swap-in entries) | `runs/first-pass.rst` |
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
| top setup, SS, extracted, sign-off | 0 | -108.5 ps (336 endpoints, drain data from `u_vrf0` into the store SRAMs) | `runs/first-pass.rst` |
| top hold, every corner, sign-off | 0 | -35.9 ps at FF (315 endpoints, write-back data into the partitions' I registers) | `runs/first-pass.rst` |
| top port registers within 5% of the mean clock arrival | 45.45 ps | 142.3 ps at SS (8 of 45 over) | `runs/first-pass.rst` |
| flat timing across both levels, slow `func` | 0 | setup -266.0 ps (the `scan_in` budget into `u_vrf0`), hold -9.3 ps | `make flat-timing`, top route 2 |
| flat timing, fast `func` | 0 | hold -34.4 ps | `make flat-timing`, top route 2 |
| partitions' I and O registers against the mean of all core registers (review finding DR-10) | 45.45 ps | -97.1 to +96.9 ps at SS, -109.0 to +105.7 ps at FF | `make flat-timing`, top route 2 |
| top static IR drop | 2.0% | 3.53% VDD, 2.33% VSS | `runs/first-pass.rst` |
| top LVS, routing, DRC | clean | LVS and DRC pass (DRC on 456 of 2,280 windows); routing one M6 short | `runs/first-pass.rst` |
| top instances of its own | about 18,000 | 44,808 routed without fill (27,092 cells, 17,716 taps) | `runs/wcs_top-route-2.rst` |
| top outline | 1:2.6, channels at most 12 um | 290.03 x 754.11 um (1:2.600), channels 10.81 um | `make check-targets-top`, top route 2 |
| SLVT share, top | at most 35% | 10.3% of the top's logic cells | `make check-targets-top`, top route 2 |
| scan shift through every chain, top | pass | 37 of 37 chains (32 partition chains, 4 core, 1 ring) | `make scan-shift-top`, top route 2 |
| clock-path slew in the SDC, top | 100 ps | 219.6 ps at SS (49 core and 2 ring tree pins over) | `make clock-report-top`, top route 2 |
| four-state simulation, control outputs known after reset | no unknown | passes | `make xcheck` |

## Open items and known weaknesses

- The routed clock trees spread much wider than the tree stage estimates
  (partition: 92 ps estimated, about 270 ps routed at SS), and some tree nets
  of 36 to 40 fF take 80 to 115 ps of wire delay. This is the cause of the
  partition's port-register spread and its clock slew misses, and of a large
  part of the top's. No step tunes the tree after routing yet.
- The partition's repair runs once on the routed database, in a session of
  its own, followed by a fresh detailed route (`runs/wcs_vrf-route-4.rst`).
  Routing again in the session that had opened the routed database left a
  dirty layout (`runs/wcs_vrf-route-3.rst`). The top has no such repair yet.
- The top's static IR drop is 3.53% against its 2.0% share, worst over
  `u_vrf2` and `u_vrf3`, and its register comparison with the RTL (`rtl`)
  fails on 37 RTL registers that have no partner in the netlist, most likely
  registers merged in synthesis; neither was studied in this pass.
- The top's partition clock branch is balanced at the tree and global route
  but arrives 15 to 65 ps late once extracted, and the balance is made at SS
  only. A rerun that trims it again on the global route (top route 3) ended
  at the same setup and hold (`runs/wcs_top-route-1.rst`).
- The top's detailed route leaves one M6 short against the obstruction of
  `u_vrf2` (`runs/wcs_top-route-2.rst`).
- The top holds 27,092 cells of its own (and 17,716 taps) against the
  estimate of 18,000 (port buffers and the repeaters of the swap buses over
  the partitions).
- In the top's `func` mode the `scan_in` and `scan_out` ports carry a 100 ps
  budget, and `u_vrf0`'s chain ends are the worst flat setup paths.
- The partition's global route is clean only with the M6 pin-access reserve
  cut to 10% (`runs/wcs_vrf-route-1.rst`).
- The fill of an overlapped swap has no throughput bound when execution takes
  one bank in every cycle: with each bank held two cycles it ended 169 to 172
  cycles after the command (bench `swap_load`, commit 701463e), where a drain
  or a fill alone ends within 144. The specification states this.
- Mutants that survive and are shown unreachable from the ports: partition
  97, 12 and 107 and top 107 (the fill's row-128 term, its drain guard, and
  the swap-out entry check that 8 entries never need).
- The SRAMs have typical-only Liberty, derated by 10% in the SDC, so every
  timing figure that crosses an SRAM is an estimate.
- The top's figures come from a run that used the top scripts before
  `flow/wcs_top/clock_retrim.tcl` was added to the route stage, so
  `make finish-top` now builds a somewhat different top.
- `make signoff` has not been run end to end from a clean checkout.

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
| `make finish-top` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level (partition first), then the own checks and their self-tests |
| `make scan-shift-vrf`, `make scan-shift-top` | scan shift through every chain of the final netlists |
| `make flat-timing` | flat timing of both levels' final netlists and SPEF, one corner and mode a session |
| `make check-targets-vrf`, `make check-targets-top`, `make clock-report-vrf`, `make clock-report-top` | the targets that sign-off does not measure, and the clock trees |
| `make model` | the Murphi models (outside CI) |

CI (`.ci/run`) installs the Debian packages it uses and runs `make ci`.
