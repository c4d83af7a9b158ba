make signoff from a clean checkout, fourth run: M7 whole for the top's global route
==================================================================================

One ``make signoff`` on a fresh clone of commit 3deff20, in its own folder
beside the working copy with its own ``build/``, with the sign-off rows
recorded::

  git clone . ../clean-1.1 && cd ../clean-1.1
  make signoff SIGNOFF_FLAGS=--record

The commit is release 1.0's flow with two changes: the top's global route
takes no share of M7 over the partitions (commit bc38206,
``runs/wcs_top-route-10.rst``), and the partition routes at 6 threads by
default. The ECOs are release 1.0's, without the repair rounds on the routed
ECO that came after this commit. The lock folder lay beside the clone, so
``lock`` was compared at every level. The run started at 21:32 and ended
318 minutes later with status 1 (the top's sign-off read FAIL).

Its ``signoff/pending`` had been written before the run from the trial top
route 10, which missed setup by 16.5 ps; this run's top met setup, so the
row for the top's setup had nothing to cover and the command failed it
("remove the row").

Partition ``wcs_vrf``
---------------------

The partition came out as in release 1.0 (the same first route, setup
-12.32 ps, TNS -95.09 ps, hold -8.72 ps before the repair round, and the same
sign-off figures)::

  SIGNOFF PASS wcs_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS   +12.7 ps; hold/func/FF +1.2 ps; port registers 32.5 ps; TT clock pins 56.5 ps;
  no slew pin over; IR 0.89%; DRC, LVS, equivalence, bench, coverage, mutants pass

Top ``wcs_top``
---------------

First route before the repair round: setup -50.24 ps, TNS -1,141.85 ps,
hold -85.49 ps (release 1.0: -79.62 ps, -5,581 ps, -182.48 ps)::

  SIGNOFF FAIL wcs_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
  fail pending/*: nothing fails under the pending row wcs_top:slack: remove the row
  setup/func/SS   +1.1 ps, u_vrf0/sw_out_data[233] into u_swap_store.bank[2].macro[0] wd_in[233]
  hold/func/FF    +9.1 ps
  slew            0 pins over at every corner (worst 307.6 ps at SS)
  port_skew/SS    14.3 ps, 0 of 41 port registers over
  slew/TT clock   42.1 ps
  IR drop         0.82%; power 330.2 mW

Every timing item of the top passes; ``slack`` fails on the stale row alone.
DRC, LVS, routing, equivalence, the register comparison with the RTL, the
bench, gate-level simulation, coverage, mutants, crossings, clocks, IR,
``levels`` and the other checks pass. Run again on this run's databases from a
copy of the same commit with that one row taken out of ``signoff/pending``
(``signoff run signoff/wcs_top.toml --only slack``, out folder
``build/signoff/wcs_top-recheck``), ``slack`` passes 42 of 42 items; that
run is PARTIAL by its nature and recorded nothing.

ECO of the partition (``wcs_vrf-eco``)
--------------------------------------

Release 1.0's ECO on the same frozen partition gave the same result, now
under the three rows that ``signoff/pending`` held for it::

  SIGNOFF OPEN wcs_vrf-eco (not signed off): 26 passed; open: slack, clocks, electrical
  setup -7.4 ps (2 endpoints, request fanout); 5 slew pins at SS; one TT clock pin at 62.2 ps;
  0.95% of the instances changed

ECO of the top (``wcs_top-eco``)
--------------------------------

On the frozen top with M7 whole, the ECO's placement estimate with the
updated rules read setup -111.8 ps before the replacement and -34.2 ps after
its repair; 3.87% of the instances changed. Routed and signed off::

  setup/func/SS   -37.3 ps, u_vrf0/sw_out_data[8] into u_swap_store.bank[2].macro[0] wd_in[8];
                  141 of 8,974 endpoints miss, 1,179 ps in all (release 1.0: -137.1 ps, 288 endpoints)
  hold/func/FF    -1.5 ps on issue_reg1[17] into u_vrf3 (one endpoint)
  slew            17 / 4 pins over at SS / TT, worst 350.0 ps (release 1.0: 23 / 11 / 9)

::

  SIGNOFF OPEN wcs_top-eco (not signed off): 27 passed; open: slack, electrical, levels;
  not applicable: antenna, rebuilt, faults, record

``slack`` and ``electrical`` stand under their rows, and ``levels`` is open
because the partition ECO below it reads OPEN. Frozen items, equivalence,
the register comparison with the RTL, DRC (456 of 2,280 windows), LVS,
routing, the bench, gate-level simulation, coverage, mutants, clocks, IR and
the rest pass.

Own checks
----------

::

  PASS  xcheck
  PASS  scan-shift-vrf, scan-shift-top
  PASS  scan-inputs-vrf, scan-inputs-top
  OPEN  flat-timing       slow func setup -2.8 ps (drain crossbar), hold +11.4 / +2.8 / +1.0 ps
                          (slow, fast func, fast shift), DR-10 -38.2..+19.5 ps at SS, -21.1..+16.8 ps at FF
  PASS  check-targets-vrf, check-targets-top
  PASS  clock-report-vrf, clock-report-top
  PASS  eco-check, eco-top-check
  OPEN  flat-timing-eco   slow func setup -41.1 ps, fast func hold -7.3 ps, fast shift hold -8.9 ps
  PASS  handoff-check, handoff-check-eco

The self-tests of every own check passed, and the hand-off folders of both
versions were built.
