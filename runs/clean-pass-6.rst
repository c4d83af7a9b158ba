make signoff from a clean checkout, sixth run: the top ECO's last step
=====================================================================

One ``make signoff`` on a fresh clone of commit a156e12, in its own folder
beside the working copy with its own ``build/``, with the sign-off rows
recorded::

  git clone . ../clean-1.3 && cd ../clean-1.3
  make signoff SIGNOFF_FLAGS=--record

The commit is clean run 5's flow (``runs/clean-pass-5.rst``) with two
additions to the top's ECO: the round of commit b597c1e (buffers at the
drivers of long first nets, top ECO 4c, ``runs/wcs_top-eco-4.rst``) and the
last step of commit 4ea30d2 (threshold swaps on the finished route, top ECO
5, ``runs/wcs_top-eco-5.rst``). The frozen design and the partition's ECO
are built by the same scripts as in clean run 5. The lock folder lay beside
the clone, so ``lock`` was compared at every level. The run started at 16:59
on 2026-12-27 and ended at 21:41 with status 0. Nothing else of ours ran on the machine
beside it, and it took 282 minutes, against 432 for clean run 5, which
shared the machine with trials.

The databases repeat the earlier runs exactly. The final netlists of the
partition, the top and the partition's ECO are byte for byte those of clean
run 5 (``cmp`` on each ``6_final.v``), and so are every sign-off figure that
``--record`` wrote for them (``runs/signoff.csv`` has no change in their
rows). The top ECO's first repair changed 1,342 instances, as in clean run 5,
its last step printed the same lines as trial ECO 5, and its final netlist is
byte for byte that of trial ECO 5 (``build/eco-top19``)::

  route_vt before: setup WNS -17.62 ps, TNS -48.35 ps, hold WNS 9.91 ps
  route_vt data swaps: setup WNS -5.21 ps, TNS -15.72 ps, hold WNS 9.91 ps
  route_vt after: setup WNS 3.18 ps, TNS 0.00 ps, hold WNS 6.96 ps
  route_vt: 7 cells swapped, every wire kept (0 nets without wires before and after)

Partition ``wcs_vrf``
---------------------

As in clean run 5::

  SIGNOFF PASS wcs_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.012658 hold_slack_ns=0.001172 power_mw=61.898 timed_endpoints=35410
  DRC on 62 of 308 windows, LVS, equivalence, bench, coverage, mutants pass

Top ``wcs_top``
---------------

As in clean run 5::

  SIGNOFF PASS wcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup_slack_ns=0.007465 hold_slack_ns=0.009091 power_mw=330.22 timed_endpoints=24295
  PASS  drc          3 of 3 items passed, 2397 s
          note: the deck ran on 456 of the die's 2280 windows; --seed draws others
  PASS  levels       1 of 1 items passed

Setup +7.5 ps at SS on the drain data into the store, hold +9.1 ps at FF, no
pin over the slew limit.

ECO of the partition (``wcs_vrf-eco``)
--------------------------------------

As in clean run 5::

  SIGNOFF PASS wcs_vrf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.004183 hold_slack_ns=0.002535 eco_changed_pct=1.2967
  DRC on 62 of 308 windows, LVS, equivalence, frozen items pass

ECO of the top (``wcs_top-eco``)
--------------------------------

The top's ECO of trial ECO 5, now signed off whole::

  SIGNOFF PASS wcs_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  setup_slack_ns=0.003184 hold_slack_ns=0.006964 power_mw=334.21 eco_changed_pct=4.8529
  PASS  frozen       6 of 6 items passed
  PASS  drc          3 of 3 items passed, 2384 s
          note: the deck ran on 456 of the die's 2280 windows; --seed draws others
  PASS  levels       1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - figure (updated rules)
     - clean run 5 (release 1.1)
     - clean run 6
   * - setup WNS at SS
     - -29.4 ps, 6 endpoints
     - +3.2 ps (``u_vrf3/sw_out_data[194]`` into
       ``u_swap_store.bank[3].macro[1]`` ``wd_in[194]``)
   * - hold WNS at SS / TT / FF
     - +28.0 / +17.2 / +9.7 ps
     - +27.8 / +16.8 / +7.0 ps (FF: bank 3 macro 0 ``addr_in[4]``)
   * - pins over the slew limit, SS / TT / FF
     - 2 / 2 / 2 (329.2 ps)
     - none (worst 305 ps at SS)
   * - core port registers from the mean arrival at SS (limit 45.45 ps)
     - not read
     - 14.4 ps, none of 41 over
   * - register clock pin slew at TT (limit 60 ps)
     - not read
     - 43.3 ps, none of 2,226 over
   * - IR drop, worst rail (limit 2%)
     - not read
     - 0.83% (VSS)
   * - changed instances (``make eco-top-check``)
     - 4.70% (1,656)
     - 4.88% (1,721: 892 added, 448 removed, 381 resized), no banned
       cell, no macro, partition or port moved

The frozen items pass with the store macros' own clock buffers
(``clk_sram_6``, ``clk_sram_7``) under the ``[frozen]`` table's exception;
the rest of the clock tree, the placement and the ports are held.

Own checks
----------

::

  PASS  xcheck
  PASS  scan-shift-vrf, scan-shift-top
  PASS  scan-inputs-vrf, scan-inputs-top
  PASS  flat-timing       as clean run 5: slow func setup +2.7 ps, hold +11.4 / +2.8 / +1.6 ps
                          (slow, fast func, fast shift), DR-10 -38.1..+19.7 ps at SS, -21.0..+16.6 ps at FF
  PASS  check-targets-vrf, check-targets-top   SLVT 5.9% and 7.8% of logic cells, channels 10.81 um
  PASS  clock-report-vrf, clock-report-top
  PASS  eco-check         no banned cell left, 355 changed, 1.30% of the frozen instances
  PASS  eco-top-check     no banned cell left, 1,721 changed, 4.88%
  OPEN  flat-timing-eco, listed in signoff/pending
  PASS  handoff-check, handoff-check-eco

The self-tests of every own check passed, and the hand-off folders of both
versions were built. Flat timing of the ECO, the one miss::

  slow func setup_wns -1.1 setup_tns -1.5 hold_wns 8.6 hold_tns 0.0 ... drain_crossbar_setup -1.1 ... port_offset -38.7 +19.1
  fast func hold_wns 2.5 hold_tns 0.0 ... port_offset -23.9 +20.3
  fast shift hold_wns 2.5 hold_tns 0.0 ... port_offset -23.9 +20.3

These are trial ECO 5's figures. Flat timing reads the partition's own
netlist and parasitics, where sign-off reads its timing view, and on the
drain data of ``u_vrf3`` bit 194 into store bank 3 it is 4.3 ps slower, so
sign-off passes with +3.2 ps and flat timing misses by 1.1 ps
(``signoff/pending``, with the attempts before it).

Every configuration reads SIGNOFF PASS: ``wcs_vrf`` (28 checks),
``wcs_top`` (29), ``wcs_vrf-eco`` (29) and ``wcs_top-eco`` (30), ``levels``
included at both ECO levels and the top. Every own check passed except
``flat-timing-eco``, which stands open under its row, and the run ended with
status 0. This run is release 1.2 (``doc/release.rst``).
