make signoff from a clean checkout, fifth run: the setup margin of the top's round and the repair rounds on the routed ECOs
=========================================================================================================================

One ``make signoff`` on a fresh clone of commit dacc672, in its own folder
beside the working copy with its own ``build/``, with the sign-off rows
recorded::

  git clone /work/main clean-1.2 && cd clean-1.2
  make signoff SIGNOFF_FLAGS=--record

The commit is clean run 4's flow (``runs/clean-pass-4.rst``) with a 15 ps
setup margin in the top's repair round (``TOP_SETUP_MARGIN``) and a repair
round on each level's routed ECO (variants ``final`` of ``eco/eco.mk``), the
flow of the trials top route 11, partition ECO 3 and top ECO 3. It does not
hold the top ECO steps of commit b597c1e (``runs/wcs_top-eco-4.rst``). The
lock folder lay beside the clone, so ``lock`` was compared at every level.
The run started at 03:28.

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

ECO of the top and own checks
-----------------------------

At the commit that added this part the run was routing the top's ECO and
had run no own check. ``make flat-timing`` was run apart, from the working
copy (its flat timing scripts are those of dacc672), on this run's frozen
databases (``FLAT_TOP_RESULTS`` and ``FLAT_VRF_RESULTS`` in the clean
folder, out folder ``/var/cache/wcs-build/c5-flat``, 2 sessions of one
thread); it passes::

  slow func   setup +2.7 ps (drain crossbar), hold +11.4 ps
  fast func   hold +2.8 ps;  fast shift hold +1.6 ps
  DR-10       -38.1..+19.7 ps at SS, -21.0..+16.6 ps at FF

That is not the run's own check, which comes after the top's ECO.
