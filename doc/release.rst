Flinders-WCS releases
=====================

Release 1.2
-----------

Release 1.2 is commit a156e12: the frozen design of both levels, the
kit-update ECO of both levels, and the hand-off views of both versions, all
built by one ``make signoff`` from a fresh clone of that commit, clean run 6::

  git clone <repository> clean-1.3 && cd clean-1.3
  make signoff SIGNOFF_FLAGS=--record

The run, its figures and its folders are recorded in
``runs/clean-pass-6.rst``; the sign-off rows that ``--record`` wrote are in
``runs/signoff.csv``. The thread counts are those of release 1.1. The frozen
design of both levels and the partition's ECO came out byte for byte as in
release 1.1, and the top's ECO byte for byte as its trial ECO 5.

**All four configurations read SIGNOFF PASS**: the frozen design of both
levels and the kit-update ECO of both levels. Every own check passed except
flat timing of the ECO, which misses setup by 1.1 ps and stands open under
its row in ``signoff/pending`` of that commit. The ECO version is therefore
not fully closed, since the design counts as signed off only when the own
scripts pass as well. The release goes on from this run's routed databases.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - open or failed items
   * - ``wcs_vrf``
     - SIGNOFF PASS, 28 checks pass
     - none (setup +12.7 ps, hold +1.2 ps at FF)
   * - ``wcs_top``
     - SIGNOFF PASS, 29 checks pass
     - none (setup +7.5 ps, hold +9.1 ps at FF, no slew pin, DRC, LVS and
       ``levels`` pass)
   * - ``wcs_vrf-eco``
     - SIGNOFF PASS, 29 checks pass
     - none (setup +4.2 ps, hold +2.5 ps at FF, no slew pin, TT clock pins
       46.6 ps, 1.30% of the instances changed)
   * - ``wcs_top-eco``
     - SIGNOFF PASS, 30 checks pass
     - none (setup +3.2 ps, hold +7.0 ps at FF, no slew pin, frozen items
       with the store macros' own clock buffers excepted, DRC, LVS,
       equivalence and ``levels`` pass; 4.88% of the instances changed)

Every own check and every self-test ran and passed, except flat timing of
the ECO (``flat-timing-eco``): slow ``func`` setup -1.1 ps on the drain data
of ``u_vrf3`` bit 194 into store bank 3, where sign-off's timing view of the
partition reads +3.2 ps; hold (+2.5 ps at FF in ``func`` and ``shift``) and
DR-10 (-38.7 to +19.1 ps at SS) pass. Flat timing of the frozen design
passes as in release 1.1.

Closed in 1.2
~~~~~~~~~~~~~

- The top's ECO, every sign-off check from a clean checkout: setup +3.2 ps
  at SS, hold +7.0 ps at FF, no slew pin over (worst 305 ps), core port
  registers within 14.4 ps, TT clock pins at most 43.3 ps, IR 0.83%, DRC,
  LVS, routing, frozen items, equivalence, bench, gate-level simulation,
  coverage, mutants and ``levels``, with 4.88% of the instances changed and
  no banned cell, macro, partition or port moved. Its round buffers the
  drivers of long first nets (commit b597c1e), and its last step swaps
  threshold voltages on the finished route, the clock buffers of the two
  bank-3 store macros among them (commit 4ea30d2).

Open in 1.2
~~~~~~~~~~~

- Flat timing of the ECO (``flat-timing-eco``), setup -1.1 ps on the drain
  data of ``u_vrf3`` bit 194 into store bank 3. Flat timing reads the
  partition's own netlist and parasitics 4.3 ps slower than sign-off reads
  its timing view on that path, the last step has no faster cell left on
  it, and the bank's clock buffers are at their slowest threshold voltage.
  Attempts: release 1.0 -140.4 ps, clean run 4 -41.1 ps, release 1.1
  -35.7 ps, trials ECO 4b and 4c -1.7 and -21.5 ps, this release -1.1 ps.
  0.12% of the top's 5% budget of changed instances is left.
- Targets missed without a sign-off check: the partition's insertion delay
  (about 380 ps at SS with the late derate, against about 250 ps) and the
  top's (store SRAMs about 790 ps behind ``clk``, against about 450 ps).
- The known weaknesses in the README's list stand, the SRAMs' typical-only
  timing views among them.

Release 1.1
-----------

Release 1.1 is commit dacc672: the frozen design of both levels, the
kit-update ECO of both levels, and the hand-off views of both versions, all
built by one ``make signoff`` from a fresh clone of that commit, clean run 5::

  git clone <repository> clean-1.2 && cd clean-1.2
  make signoff SIGNOFF_FLAGS=--record

The run, its figures and its folders are recorded in
``runs/clean-pass-5.rst``; the sign-off rows that ``--record`` wrote are in
``runs/signoff.csv`` (names ``wcs_vrf``, ``wcs_top``, ``wcs_vrf-eco``,
``wcs_top-eco``). The partition's route stages ran on 6 threads
(``VRF_ROUTE_THREADS`` default), the top's on 4 and 6, the ECOs' on 4; the
routes repeat exactly at these thread counts.

**The frozen design of both levels and the partition's ECO are signed off.**
The top's ECO is not: it misses setup on the drain data into the store and
the slew limit on two pins, under its rows in ``signoff/pending`` of that
commit. The release goes on from this run's routed databases; those of the
top's ECO are not signed off.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - open or failed items
   * - ``wcs_vrf``
     - SIGNOFF PASS, 28 checks pass
     - none (setup +12.7 ps, hold +1.2 ps at FF)
   * - ``wcs_top``
     - SIGNOFF PASS, 29 checks pass
     - none (setup +7.5 ps, hold +9.1 ps at FF, no slew pin, DRC, LVS and
       ``levels`` pass)
   * - ``wcs_vrf-eco``
     - SIGNOFF PASS, 29 checks pass
     - none (setup +4.2 ps, hold +2.5 ps at FF, no slew pin, TT clock pins
       46.6 ps, 1.30% of the instances changed)
   * - ``wcs_top-eco``
     - SIGNOFF OPEN, 28 checks pass
     - ``slack``: setup -29.4 ps at SS on 6 drain endpoints (hold passes at
       every corner); ``electrical``: 2 pins over the slew limit at SS, TT
       and FF, worst 329.2 ps; both under their rows. Frozen items, DRC,
       LVS, equivalence and ``levels`` pass; 4.70% of the instances changed

Every own check and every self-test ran and passed, except flat timing of
the ECO (``flat-timing-eco``: slow ``func`` setup -35.7 ps on the same drain
data; hold and DR-10 pass), which stands open under its row. Flat timing of
the frozen design passes in ``func`` and ``shift`` at SS and FF (setup
+2.7 ps, hold +1.6 ps at worst, DR-10 -38.1 to +19.7 ps).

Closed in 1.1
~~~~~~~~~~~~~

- The top, every sign-off check from a clean checkout: setup +7.5 ps, hold
  +9.1 ps at FF, no slew pin over (worst 305.8 ps), port registers within
  13.8 ps, TT clock pins at most 43.5 ps, IR 0.82%, DRC, LVS, routing,
  equivalence, the register comparison with the RTL, bench, gate-level
  simulation, coverage, mutants, crossings and ``levels``.
- Flat timing of the frozen design, setup and hold in both modes at both
  corners, and DR-10.
- The partition's ECO, every sign-off check (the repair round on the routed
  ECO).

Open in 1.1
~~~~~~~~~~~

- The top ECO's setup and slew (``wcs_top-eco:slack``,
  ``wcs_top-eco:electrical``) and flat timing of the ECO
  (``flat-timing-eco``): the drain data of ``u_vrf0`` bit 192 and
  ``u_vrf3`` bit 194 into the store with 10% more wire capacitance.
  Attempts: route 9's ECO -124.4 ps, release 1.0 -137.1 ps, clean run 4
  -37.3 ps, the repair round on the routed ECO -29.4 ps (this release), and
  after it, buffers at the drivers of long first nets (commit b597c1e,
  trials +1.4 to -19.8 ps, ``runs/wcs_top-eco-4.rst``). 4.70% of the 5%
  budget of changed instances is used.
- Targets missed without a sign-off check: the partition's insertion delay
  (about 380 ps at SS with the late derate, against about 250 ps) and the
  top's (store SRAMs about 790 ps behind ``clk``, against about 450 ps).
- The known weaknesses in the README's list stand, the SRAMs' typical-only
  timing views among them.

After commit dacc672
~~~~~~~~~~~~~~~~~~~~

Later commits are not part of release 1.1. b597c1e and 3157bad change the
top ECO's repair round (buffers at drivers of long first nets, slew
repeaters, optional path repeaters, off by default), and 4ea30d2 adds its
last step; they were built from a clean checkout in release 1.2.

Release 1.0
-----------

Release 1.0 is commit cf6386c: the frozen design of both levels, the
kit-update ECO of both levels, and the hand-off views of both versions, all
built by one ``make signoff`` from a fresh clone of that commit::

  git clone <repository> clean-1.0 && cd clean-1.0
  make signoff SIGNOFF_FLAGS=--record VRF_ROUTE_THREADS=6

The run, its figures and its folders are recorded in
``runs/clean-pass-3.rst``; the sign-off rows that ``--record`` wrote are in
``runs/signoff.csv`` (names ``wcs_vrf``, ``wcs_top``, ``wcs_vrf-eco``,
``wcs_top-eco``). The partition's route stages ran on 6 threads
(``VRF_ROUTE_THREADS``, default 10); the routes repeat exactly at a fixed
thread count.

**Only the partition's frozen design is signed off.** The top misses setup
and the slew limit, and both ECOs miss some of their sign-off items, as
listed below. The release goes on from the routed databases of this run,
which are the best built from a clean checkout; those of the top and of both
ECOs are not signed off.

Sign-off of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - open or failed items
   * - ``wcs_vrf``
     - SIGNOFF PASS, 28 checks pass
     - none
   * - ``wcs_top``
     - SIGNOFF OPEN, 27 checks pass
     - ``slack``: setup -34.4 ps at SS on 19 drain endpoints (hold passes
       at every corner); ``electrical``: 5, 4 and 4 pins over the slew limit
       at SS, TT and FF, worst 359.8 ps
   * - ``wcs_vrf-eco``
     - SIGNOFF FAIL, 26 checks pass
     - ``slack`` (failed, no pending row): setup -7.4 ps at SS on 2
       endpoints; ``electrical``: 5 slew pins at SS, worst 332.6 ps;
       ``clocks``: one register clock pin at 62.2 ps at TT
   * - ``wcs_top-eco``
     - SIGNOFF FAIL, 27 checks pass
     - ``levels`` (failed): the partition ECO below it reads FAIL;
       ``slack``: setup -137.1 ps at SS on 288 endpoints (hold passes at
       every corner); ``electrical``: 23, 11 and 9 slew pins at SS, TT and
       FF, worst 645.2 ps

Own checks of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check and every self-test ran. They passed, except flat timing
of both versions, which stands open under its rows in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck`` and the self-tests of every own check
     - pass
   * - ``scan-shift-vrf``, ``scan-shift-top``
     - pass: 8 of 8 and 37 of 37 chains
   * - ``scan-inputs-vrf``, ``scan-inputs-top``
     - pass
   * - ``check-targets-vrf``, ``check-targets-top``
     - pass: outlines 2.500:1 and 1:2.600, channels 10.81 um, SLVT 5.9% and
       7.8% of logic cells
   * - ``clock-report-vrf``, ``clock-report-top``
     - pass: no clock-path pin over 100 ps (worst 92.4 ps and 81.1 ps)
   * - ``eco-check``, ``eco-top-check``
     - pass: no banned cell left, 0.95% and 3.83% of the instances changed,
       no macro, partition or port moved
   * - ``handoff-check``, ``handoff-check-eco``
     - pass: every file of both versions' folders present and readable
   * - ``flat-timing``
     - open: slow ``func`` setup -38.0 ps (drain data); hold passes in
       ``func`` and ``shift`` at both corners; DR-10 -42.0 to +21.1 ps
   * - ``flat-timing-eco``
     - open: slow ``func`` setup -140.4 ps, fast ``func`` hold -3.9 ps
       (``shift`` -5.4 ps)

Closed
~~~~~~

- The partition: every sign-off check from a clean checkout, the first time
  for a full ``make signoff`` (setup +12.7 ps, hold +1.2 ps, no slew pin over,
  port registers within 32.5 ps, TT clock pins at most 56.5 ps, IR 0.89%,
  DRC, LVS, equivalence, bench, gate-level simulation, coverage, mutants).
- The top's clock structure: port registers within 14.5 ps, TT clock pins at
  most 41.9 ps, every tree pin under the SDC's 100 ps at every mode and
  corner, DR-10 within 45.45 ps in flat timing at SS and FF.
- The top's hold at every corner, in sign-off and in flat timing (``func``
  and ``shift``), and scan shift through all 37 chains.
- The top's DRC, LVS, routing, equivalence, register comparison with the
  RTL, bench, gate-level simulation, coverage, mutants, crossings,
  constraints, IR drop (0.78%) and power (330.4 mW).
- The kit update: both ECOs replace every banned cell, change 0.95% and
  3.83% of the instances, keep ports, pins, outline and clock trees, and
  pass equivalence, DRC and LVS at both levels.
- The hand-off folders of both versions, built and checked by ``make``.

Open
~~~~

Every open item below stands in ``signoff/pending`` with its best figure and
cause, and in the README.

- Top setup, -34.4 ps on the drain data from ``u_vrf0`` and ``u_vrf3``
  into the store (``wcs_top:slack``), and the top's 5, 4 and 4 slew pins
  (``wcs_top:electrical``). Cause: the global route sent crossing nets round
  the partitions on M2 to M5. Attempts recorded in ``runs/``: repeaters for the
  swap buses in the channels so that each run over a partition is one M7
  wire (route 5), the top's own clock structure (routes 6 to 8), the repair
  round mended with slew buffering on extracted values (route 9: -23.1 ps on
  one first route, -77.0 ps on the next), and M7 whole for the global route
  after the release (route 10: -16.5 ps and no slew pin).
- Flat timing setup, -38.0 ps, the same paths (``flat-timing``).
- The partition ECO's setup, -7.4 ps on the request fanout into a bank
  channel's write-data register. It has no pending row: the ECO on the trial
  layout ``treefinal9`` had passed setup, so this is its first miss.
- The partition ECO's 5 slew pins at SS and its TT clock pin at 62.2 ps
  (``wcs_vrf-eco:electrical``, ``wcs_vrf-eco:clocks``).
- The top ECO's setup, -137.1 ps, and its 23, 11 and 9 slew pins
  (``wcs_top-eco:slack``, ``wcs_top-eco:electrical``), on the drain paths
  that the frozen top already misses, with 10% more wire capacitance. The
  top ECO's ``levels`` check fails with the partition ECO's FAIL.
- Flat timing of the ECO (``flat-timing-eco``): setup -140.4 ps, and hold
  -3.9 ps at FF on three west inputs into the partitions' issue registers.
- Targets missed without a sign-off check: the partition's insertion delay
  (380.8 ps at SS against about 250 ps) and the top's (store SRAMs at
  789.9 ps against about 450 ps).
- The known weaknesses in the README's list stand, the SRAMs' typical-only
  timing views among them.

After the release commit
~~~~~~~~~~~~~~~~~~~~~~~~

Commits after cf6386c are not part of this release and have not been built
from a clean checkout:

- 740d862: flat timing reports the worst path of each structure that the
  specification names as the timing risk (bank-to-operand crossbar, request
  fanout, drain and fill crossbars). The ECO review in
  ``doc/design_review.rst`` ran it on this release's databases.
- bc38206: the top's global route takes no share of M7 over the partitions.
  On the top of partition ``treefinal12``'s views, rebuilt from the tree
  stage, it took setup from -77.0 to -16.5 ps and the pins over the slew
  limit from 10, 7 and 44 to none (``runs/wcs_top-route-10.rst``). The next
  clean run will show it on the release flow.
