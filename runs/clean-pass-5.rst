make signoff from a clean checkout, fifth run: the setup margin of the top's round and the repair rounds on the routed ECOs
=========================================================================================================================

One ``make signoff`` on a fresh clone of commit dacc672, in its own folder
beside the working copy with its own ``build/``, with the sign-off rows
recorded::

  git clone . ../clean-1.2 && cd ../clean-1.2
  make signoff SIGNOFF_FLAGS=--record

The commit is clean run 4's flow (``runs/clean-pass-4.rst``) with a 15 ps
setup margin in the top's repair round (``TOP_SETUP_MARGIN``) and a repair
round on each level's routed ECO (variants ``final`` of ``eco/eco.mk``), the
flow of the trials top route 11, partition ECO 3 and top ECO 3. It does not
hold the top ECO steps of commit b597c1e (``runs/wcs_top-eco-4.rst``). The
lock folder lay beside the clone, so ``lock`` was compared at every level.
The run started at 03:28 and ended at 10:40 with status 0.

The built databases repeat the trials exactly: the top's first route read
setup -50.24 ps, TNS -1,141.85 ps, hold -85.49 ps before its round, as top
route 11 did, and its final netlist and the partition ECO's final netlist are
byte for byte those of top route 11 (``build/wcs_top12``) and partition ECO 3
(``build/eco-dev3``); the top ECO's first repair changed 1,342 instances
(3.81%), as top ECO 3's did.

Partition ``wcs_vrf``
---------------------

As in release 1.0 and clean run 4 (the same first route, setup -12.32 ps,
TNS -95.09 ps, hold -8.72 ps before the round, and the same figures)::

  SIGNOFF PASS wcs_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS   +12.7 ps; hold/func/FF +1.2 ps; port registers 32.5 ps; TT clock pins 56.5 ps;
  no slew pin over (worst 313.5 ps at SS); IR 0.89%; DRC, LVS, equivalence, bench, coverage, mutants pass

Top ``wcs_top``
---------------

First route before the repair round: setup -50.24 ps, TNS -1,141.85 ps, hold
-85.49 ps, as top route 11. Signed off::

  SIGNOFF PASS wcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS   +7.5 ps, u_vrf3/sw_out_data[99] into u_swap_store.bank[0].macro[1] wd_in[99]
  hold            +27.7 ps at SS, +17.1 ps at TT, +9.1 ps at FF
  slew            0 pins over at every corner (worst 305.8 ps at SS)
  port_skew/SS    13.8 ps, 0 of 41 port registers over
  slew/TT clock   43.5 ps at the worst register clock pin
  IR drop         0.82% (VSS), 0.75% (VDD); power 330.2 mW
  DRC             pass on 456 of 2,280 windows (3,533 s); LVS, routing, levels pass

Every check of the top passes from a clean checkout, for the first time:
DRC, LVS, routing, equivalence, the register comparison with the RTL, the
bench, gate-level simulation, coverage, mutants, crossings, constraints,
clocks, IR and ``levels`` on the partition's PASS among them. The figures
are top route 11's (``runs/wcs_top-route-11.rst``).

ECO of the partition (``wcs_vrf-eco``)
--------------------------------------

The ECO of partition ECO 3 (``runs/wcs_vrf-eco-3.rst``), now signed off
whole::

  SIGNOFF PASS wcs_vrf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  setup/func/SS   +4.2 ps, u_issue.wb_valid_q into g_channel[0] write_data_d[53] (request fanout)
  hold/func/FF    +2.5 ps
  slew            0 pins over (worst 309.3 ps at SS); TT clock pins 46.6 ps; port registers 34.4 ps
  IR drop         0.91% (VSS); frozen items pass; DRC on 62 of 308 windows, LVS, equivalence pass

Own checks
----------

::

  PASS  xcheck
  PASS  scan-shift-vrf, scan-shift-top   8 of 8 and 37 of 37 chains
  PASS  scan-inputs-vrf, scan-inputs-top
  PASS  flat-timing       slow func setup +2.7 ps (drain crossbar), hold +11.4 / +2.8 / +1.6 ps
                          (slow, fast func, fast shift), DR-10 -38.1..+19.7 ps at SS, -21.0..+16.6 ps at FF
  PASS  check-targets-vrf, check-targets-top   SLVT 5.9% and 7.8% of logic cells, channels 10.81 um
  PASS  clock-report-vrf, clock-report-top     no clock-path pin over 100 ps
  PASS  eco-check         no banned cell left, 355 changed, 1.30% of the frozen instances
  PASS  eco-top-check     no banned cell left, 1,656 changed, 4.70%
  OPEN  flat-timing-eco   slow func setup -35.7 ps (drain data into the store), under its row;
                          hold passes (+2.5 ps at FF)
  PASS  handoff-check, handoff-check-eco

The self-tests of every own check passed, and the hand-off folders of both
versions were built. ``make flat-timing`` run apart before, on the same
databases, had given the same figures.

ECO of the top (``wcs_top-eco``)
--------------------------------

The top's ECO of top ECO 3 (``runs/wcs_top-eco-3.rst``), the same instances
changed (1,342 after the first repair, 1,656 after the round, 4.70%)::

  setup/func/SS   -29.4 ps, u_vrf0/sw_out_data[192] into u_swap_store.bank[3].macro[1] wd_in[192];
                  6 of 8,974 endpoints miss, 93.0 ps in all
  hold            +28.0 ps at SS, +17.2 ps at TT, +9.7 ps at FF
  slew            2 / 2 / 2 pins over at SS / TT / FF (_19650_/B1 and _20896_/B1, 329.2 ps at SS)
  frozen items, equivalence, LVS, routing, bench, gate-level simulation, coverage, mutants, clocks, IR pass

::

  SIGNOFF OPEN wcs_top-eco (not signed off): 28 passed; open: slack, electrical;
  not applicable: antenna, rebuilt, faults, record
  DRC on 456 of 2,280 windows (3,742 s); levels passes on the partition ECO's PASS

``slack`` and ``electrical`` stand under their rows of dacc672's
``signoff/pending``, which the trial ECO 3 had predicted. The steps that
came after this commit (b597c1e, ``runs/wcs_top-eco-4.rst``) are not in
this run.

The run ended at 10:40, 432 minutes after it started, with status 0: every
configuration passed or stood open under its rows, and every own check
passed or stood open under its row.
