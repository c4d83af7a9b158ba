Flinders-WCS integration
========================

``wcs_top`` is placed once in every compute unit as a hard block of 290.03 by
754.11 um. It holds four copies of the hardened partition ``wcs_vrf``.
``u_vrf0`` and ``u_vrf1`` stand upright in the south, and ``u_vrf2`` and
``u_vrf3`` are mirrored about the x axis in the north, so that every
partition's north face looks at the middle region. The middle region holds
the eight store macros, the swap controller, the crossbars and the ring stop.
Signal wires use M2 to M7, M7 also carries supply straps, and M8 and M9 form
the supply mesh, so the parent should plan no routes over the block.

Release 1.2 (commit a156e12, Flinders-WCS releases, section Release 1.2)
is built by one ``make signoff`` from a clean checkout, clean run 6
(``runs/clean-pass-6.rst``): the partition, the top and the kit-update ECO
of both levels read SIGNOFF PASS. The frozen design and the partition's ECO
are those of release 1.1 byte for byte; the top's ECO now meets setup
(+3.2 ps) with no slew pin, and only the project's flat timing of the ECO
misses, by 1.1 ps on the drain data of ``u_vrf3`` bit 194 into store bank 3.
Its hand-off folders (``make handoff``, ``make handoff-eco``) supersede
those of the earlier releases. In the ECO version the clock buffers of the
two bank-3 store macros (``clk_sram_6``, ``clk_sram_7``) are RVT, so those
macros capture about 8.3 ps later at SS and 3.9 ps at FF than in the frozen
version.

Release 1.1 (commit dacc672) was built the same way, clean run 5
(``runs/clean-pass-5.rst``): the partition, the top and the partition's
ECO read SIGNOFF PASS, and the top's ECO stayed open on setup (-29.4 ps on
the drain data into the store) and on two slew pins. The figures below were
written for release 1.0 and name their runs; where a later release changes
them, the item says so.

Release 1.0 (commit cf6386c, Flinders-WCS releases, section Release 1.0) was built by one
``make signoff`` from a clean checkout, the release run. In it the partition
reads SIGNOFF PASS; the top reads SIGNOFF OPEN on setup (-34.4 ps on the
drain data into the store) and slew (5 pins at SS), and both kit-update
ECOs miss some items (``wcs_vrf-eco`` FAIL on -7.4 ps of setup, ``wcs_top-eco``
-137.1 ps). The integrator receives the hand-off folders of that run
(``make handoff``, ``make handoff-eco``); the top's and the ECOs' are not
signed off. The open misses are listed at the end. Every figure below comes
from one of these runs and names it.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - command and folder
   * - release run
     - make signoff from a clean checkout, third run: release 1.0
     - ``make signoff SIGNOFF_FLAGS=--record VRF_ROUTE_THREADS=6`` on a fresh
       clone of commit cf6386c (the partition came out as variant
       ``treefinal12``)
   * - clean run
     - make signoff from a clean checkout, second run
     - ``make signoff SIGNOFF_FLAGS=--record VRF_ROUTE_THREADS=8`` on a fresh
       clone of commit d81c058 (the partition came out as variant
       ``treefinal6``)
   * - top route 7
     - wcs_top route 7: the top's own clock structure
     - ``make TOP_WORK=build/wcs_top7 TOP_CORES=6 TOP_ROUTE_CORES=8
       finish-top`` on the views of partition clock tree 5, sign-off in
       ``build/signoff/wcs_top7``, flat timing in ``build/wcs_top7/flat``,
       clock report in ``build/checks-top7``
   * - top route 8
     - the same record, section Top route 8
     - route 7's placement in ``build/wcs_top8``, sign-off in
       ``build/signoff/wcs_top8``
   * - partition clock tree 5
     - wcs_vrf clock tree 1: a tree of our own, last section
     - ``make VRF_VARIANT=tree5 VRF_FINAL_VARIANT=treefinal5``, sign-off in
       ``build/signoff/wcs_vrf_tree5``
   * - top route 4
     - wcs_top route 4: repair on the routed top, strap pieces, packed
       context table
     - ``make TOP_WORK=build/wcs_top4 finish-top`` on the views of partition
       route 4
   * - scan joins
     - wcs_top scan shift hold at the chain joins
     - ``make scan-shift-top`` and ``make scan-inputs-top`` on top route 4,
       writing into ``build/scanlock``

The tables below were written from the clean run of d81c058 and top routes
7 to 9, and they name those runs. The release run changes these figures for
the integrator:

- the partition's insertion: its registers 380.8 ps behind ``clk`` at SS
  with the late derate and 233.3 ps at FF, port registers within 32.5 ps of
  their mean at SS (own clock report and sign-off, release run);
- the top: the four partition clock pins 402.9 to 422.2 ps behind ``clk`` at
  SS, the store SRAMs 789.9 ps, the top's port registers within 14.5 ps of
  their mean (release run);
- DR-10 in flat timing: the partitions' I and O registers -42.0 to +21.1 ps
  from the core mean at SS and -20.6 to +15.2 ps at FF (release run);
- IR drop: partition 0.89%, top 0.78% of the supply, worst rail (release
  run);
- hold passes at every corner at both levels and in flat timing in ``func``
  and ``shift`` (release run).

Top route 10 (``runs/wcs_top-route-10.rst``), built after the release with
M7 whole for the global route over the partitions, is the best top layout:
setup -16.5 ps, no slew pin over, hold +7.4 ps. It is a trial, not a clean
run.

Pins
----

Each west and east port of the top sits in front of the partition pin on its
net, at the same y and on the same layer, with its port buffer in the 8 um
strip between the edge and the partition. The pins of these two edges
therefore come in four groups, one for each partition. ``make
check-targets-top`` read the counts and layers below on top route 4, and it
ran again in the clean run. The north pins are spread along the north edge on
M7 by the pin placer. Their positions, ``clk`` and ``ring_clk`` among them,
are not given in any run record and must be read from the released
database.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``issue_*``, ``wb_*``
     - 1,164
     - M4
   * - east
     - ``op_*``
     - 3,088
     - M4
   * - north
     - ``swap_cmd_*``, ``swap_st_*``, ``ring_*``, ``clk``, ``ring_clk``,
       ``rst_n``, ``ring_rst_n``, ``scan_*``
     - 134
     - M7

The partition has 291 pins on its west face and 772 on its east face, all on
M4, and 558 on its north face on M5. The side pins stay off M6 because the
M4 and M6 track offsets differ by a quarter pitch, and the mirrored copies
could not put both layers on their tracks. The ports and their meaning are
in Flinders-WCS interface, sections Top ``wcs_top``: ports and Partition
``wcs_vrf``.

The partition abstract
----------------------

The top is built on an abstract of the routed partition, which ``make
abstract-vrf-top`` writes from the partition's final database and its
extracted SPEF into ``$(TOP_WORK)/abstract``. It contains a LEF of 274.05 by
109.62 um (``make check-targets-vrf`` on partition route 4, and the clean
run's die area of 30,041.4 um2 agrees) and one Liberty view for each corner,
each written in a session of its own, because with several corners loaded
every view got the slow corner's clock-to-output.

* The partition's functional SDC is read without its port drivers, loads and
  budgets. A driver on ``clk`` would add its delay to every arc.
* Every setup and hold arc is measured again with the derates in force and
  written as a table over eight input transitions from 5 to 1,600 ps.
* Every input gets a ``max_transition``, the largest edge at which the cells
  it drives inside the partition stay within their own limits (147.7 ps at
  ``u_vrf0/issue_reg2[1]`` on the views of clock tree 5, top route 7).
* The clock tree paths are kept, and the top takes their midpoint as the
  partition's insertion delay: 338.2 ps at SS and 211.7 ps at FF on the
  views of clock tree 5 (top route 7). The tree stage stops on a view
  without them (``make view-insertion-selftest-top``).
* The supply pins are the partition's M6 straps, 20 VDD and 20 VSS, each
  written as 26 pieces of one M7 pitch (10.8 um) and cut under the top's M7
  straps of the other net (top route 4). The static IR analysis puts a pin
  shape's current at the middle of the shape, and with whole straps 21 of
  the 24.7 mV of the top's worst VDD drop fell on a few microns of
  partition strap.

.. list-table::
   :header-rows: 1

   * - top stage
     - partition views used
   * - synthesis
     - slow Liberty, the partition kept as a black box
   * - placement, clock tree, repair
     - slow and fast Liberty, LEF
   * - sign-off
     - slow, typical and fast Liberty, LEF, the partition's GDS
   * - GDS
     - the partition's own GDS merged into the top's

Clocks and insertion delay
--------------------------

``core_clk`` (port ``clk``, 909 ps in ``func`` and 10 ns in ``shift``) and
``ring_clk`` (10 ns) are asynchronous. The top's core tree is built by the
project's own script ahead of the tree builder. A root BUFx16f at the ``clk``
pin drives a spine of BUFx16f on M7 over ``u_vrf3`` and ``u_vrf2`` to a hub
in the middle region. From top route 8 on, the hub has one driver for each
partition branch and one for a delay chain. Each branch is three BUFx12f and
BUFx6f trims to a partition's clock pin, and the chain of BUFx6f (16 at the
tree stage of top route 7) delays the top's own registers, gates and store
SRAMs by about the partitions' insertion. In the ECO version, the two store
SRAMs of bank 3 take their clock through an RVT copy of their own buffer,
about 8 ps later at SS than in the frozen version (useful skew for the drain
data into them). The ring tree is made by the tree builder from the
``ring_clk`` pin. The structure is described in Flinders-WCS
plan, section Clocking.

Every port budget counts from the mean clock arrival at the block's
registers. The parent must therefore balance the ``clk`` pin as a sink whose
registers lie about 760 ps behind it at SS (top route 7), not at the pin
itself.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - clean run
     - top route 7
   * - mean insertion of the top's registers and of each partition, from
       ``clk``, SS, flat timing
     - not recorded
     - 756.0 to 769.4
   * - partitions' I and O registers from the mean of all core registers,
       SS (limit 45.45)
     - -37.1 to +18.9
     - -39.0 to +20.2
   * - the same at FF
     - -25.8 to +26.1
     - -26.0 to +18.4
   * - top port registers from their mean, SS, sign-off (limit 45.45)
     - 30.7
     - 41.5
   * - worst register clock pin slew, TT, sign-off (limit 60)
     - 41.0
     - 45.8
   * - partition mean insertion behind its own ``clk`` pin, SS, sign-off
     - 354.4
     - 354.7 (clock tree 5, ``treefinal5``)

The first three rows come from ``make flat-timing`` and the others from the
sign-off reports of each run. The insertion delay at FF and the whole
``ring_clk`` insertion are not recorded in any run, so the parent has no
figure for them yet. Top route 8 put the four partitions within 3.3 ps of
each other's mean in flat timing.

Port budgets
------------

The budgets come from the top's SDC and are counted from the mean clock
arrival at the registers. Every minimum delay is 0. Each input is driven by a
``BUFx2_ASAP7_75t_L`` and each output loads 4 fF, which stands for the
parent's own port buffer and about 20 um of wire. The clock uncertainty is
27 ps for setup and 8 ps for hold, with a 5% on-chip derate on cells and
wires.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``issue_*``, ``wb_*`` in
     - core_clk
     - 365
     - 365
   * - ``op_*`` out
     - core_clk
     - 410
     - 410
   * - ``swap_cmd_*`` in
     - core_clk
     - 455
     - 455
   * - ``swap_st_*`` out
     - core_clk
     - 410
     - 410
   * - ``ring_in*`` in, ``ring_out*`` out
     - ring_clk
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` bits 0 to 35
     - core_clk
     - 100
     - 4,000
   * - ``scan_in[36]``, ``scan_out[36]``
     - ring_clk
     - 100
     - 4,000

In ``func`` the scan inputs have no setup check, because with ``scan_en`` at
0 they reach only SI pins of scan flops (``make scan-inputs-top`` proves this
on the final netlist, and it ran in the clean run). Their hold check stays.
The resets are bounded to one period of their clock with the clock latency
ignored (909 ps for ``rst_n`` in ``func``, 10 ns otherwise) and have no hold
check. Paths between the two clocks are bounded the same way.

Inside the top each partition has budgets of its own, 35 ps larger on the
sides for the top's port buffer and channel (400 ps into the west face,
445 ps out of the east face) and 450 ps in and 500 ps out on the north face.

Supplies
--------

The top's grid is defined without supply pins. Its M9 straps meet a bump
array, and sign-off feeds the grid at the bump positions that ``make
power-sources-top`` writes from the floorplan: 83 VDD and 82 VSS bumps of
16 um, 50 um apart on each rail and alternating every 25 um along a row. A
bump feeds every M9 strap of its net that it covers. The chip's bumps must
stand where these do, or the IR figures below do not hold.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5
     - 0.12
     - 5.4
     - straps, landing on the store macros' M4 rails
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps, landing on the partitions' M6 pins
   * - M8
     - 1.6
     - 8.0
     - mesh
   * - M9
     - 1.6
     - 8.0
     - mesh under the bumps

The static IR-drop limit of 3% a rail is shared between the levels because
their drops add. The records give the worst rail only, so the split between
VDD and VSS is not recorded for these runs.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - clean run
     - latest layout
   * - ``wcs_vrf``
     - 1.0%
     - 0.88%
     - 0.88% (clock tree 5, ``treefinal5``)
   * - ``wcs_top``
     - 2.0%
     - 1.13%
     - 0.76% (top route 7)

The worst rails of the clean run add up to 2.01%. The top's figure rests on
the strap pieces of the abstract. Sign-off's power figure for the whole block
is 329.9 mW in the clean run.

Scan
----

Every register is on a chain except the four flops of the two reset
synchronizers. A scan flop (``SDFHx1``) shifts through its QN output, so a
chain with an odd number of flops comes out inverted. Each partition brings 8
chains, which the top takes straight from its scan inputs to the partition's
``scan_in`` pins and back from ``scan_out`` to its scan outputs. The top's
own chains stay among its own flops.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains
     - clock
     - flops
   * - 0 to 31
     - partitions, bits 8p to 8p+7 for SIMD p
     - core_clk
     - 923 each, inverted
   * - 32 to 35
     - top core
     - core_clk
     - 1,911 in all (chain 34: 478, true)
   * - 36
     - ring
     - ring_clk
     - 311

The lengths are those of top route 4 (scan joins), since the top's chains are
stitched by location after placement and can change with it. The clean run
passed ``make scan-shift-top`` and ``make scan-inputs-top``, but its record
gives no chain lengths.

To shift, hold ``scan_en`` at 1 and run both clocks at 10 ns, asynchronous to
each other. The clock gates have SE tied to ``scan_en``, so they are
transparent while shifting. The shift SDC gives the tester 4 ns on each side
of every chain, and the longest chain has 923 flops. After shift, ``scan_en``
must return to 0 and both resets must be given before functional use,
because the context table and the ring stop hold whatever was shifted in.

No chain runs between a top flop and a partition flop, so the top has no
lockup latches. On top route 4 the joins at the partition pins held by
42.3 ps or more at FF in flat timing. The shift hold at the heads of top
chains 33 and 34 missed by up to 32.5 ps at SS in flat timing, against the
reference of the flat port budgets, while the top's own sign-off read
+1.1 ps on the same paths. These margins have not been measured on the
current clock trees.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each is asserted
asynchronously and released through a two-flop synchronizer and two plain
flops in its own domain, and the core reset passes one more register at the
top and one in each partition. The minimum lengths come from Flinders-WCS
interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time, both clocks running
     - first accepted cycle begins at
   * - ``rst_n``
     - 16 ``clk`` and 8 ``ring_clk`` cycles
     - the sixth rising ``clk`` edge at or after the rise
   * - ``ring_rst_n``
     - 8 ``ring_clk`` and 16 ``clk`` cycles
     - the fourth rising ``ring_clk`` edge at or after the rise

The ring stop keeps running while the core is in reset, and the core keeps
running through a ring reset.

Control ring
------------

The ring is 8 bits wide on ``ring_clk`` (100 MHz), asynchronous to the core.
Bytes arrive on ``ring_in`` with ``ring_in_valid`` and leave on ``ring_out``
with ``ring_out_valid`` one ``ring_clk`` cycle later. A frame is three bytes
in consecutive valid cycles, which are a hop count, ``{write, address[6:0]}``
and a data byte. Every frame is passed on with its hop count lowered by one,
and the block serves a frame whose hop count is 0 when it arrives. For
example ``{0x00, 0x22, 0x00}`` leaves as ``{0xff, 0x22, STATUS}``. Posted
writes into the core must be at least 8 ``ring_clk`` cycles apart. The
registers are listed in Flinders-WCS interface, section Top ring interface
and registers.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure and run
   * - top setup
     - the hand-off of the release run misses by 34.4 ps at SS on the drain
       data into the store, whose crossing nets the global route sent round
       the partitions; with M7 whole for the global route the clean run of
       commit 3deff20 meets it (+1.1 ps, ``runs/clean-pass-4.rst``), and the
       clean run of commit dacc672, release 1.1, signs the whole top off
       (+7.5 ps, SIGNOFF PASS, ``runs/clean-pass-5.rst``)
   * - top slew
     - 5, 4 and 4 pins over 320 ps at SS, TT and FF in the release run, on
       the same nets; none in the clean runs of commits 3deff20 and dacc672
   * - top insertion delay
     - store SRAMs 789.9 ps behind ``clk`` at SS against a target of about
       450 ps (release run)
   * - top tree across corners
     - the chain's buffers and the partitions' insertion scale differently,
       so the partitions sit about 10 ps early at SS and 28 ps late at FF
       against the top's registers (top route 7)
   * - flat timing
     - slow ``func`` setup -38.0 ps on the drain paths (release run), -2.8 ps
       in the clean run of commit 3deff20; hold passes in ``func`` and
       ``shift`` at both corners
   * - partition clocks
     - mean insertion of 380.8 ps at SS with the late derate against about
       250 ps (release run)
   * - kit update, partition
     - setup -7.4 ps on the request fanout into a bank channel's write-data
       register, 5 slew pins at SS, one TT clock pin at 62.2 ps (release run
       and clean run of 3deff20); with the repair round on the routed ECO
       the timing, layout and frozen groups pass (trial,
       ``runs/wcs_vrf-eco-3.rst``)
   * - kit update, top
     - setup -137.1 ps (release run), -37.3 ps (clean run of 3deff20) and
       -29.4 ps with the repair round on the routed ECO (trial,
       ``runs/wcs_top-eco-3.rst``), on the drain data into the store; 2 slew
       pins at each corner on that trial; between +1.4 and -17.6 ps with
       buffers at the drivers of long first nets (trials,
       ``runs/wcs_top-eco-4.rst``); +3.2 ps with threshold swaps on the
       finished route, where flat timing reads -1.1 ps (trial,
       ``runs/wcs_top-eco-5.rst``, and clean run 6, release 1.2, where the
       top's ECO reads SIGNOFF PASS)
   * - repair on the routed database
     - its estimate was about 29 ps optimistic on the swap-in paths and let
       25 slews through, so it repairs with a 10 ps setup and a 15% slew
       margin (partition clock tree 5)
   * - tree balance on the global route
     - moves buffers only, because a cell changed on an incrementally routed
       design stops the resizer with EST-0104 (wcs_vrf clock tree 1)
   * - scan joins
     - flat timing in ``shift`` passes hold at both corners (release run)
   * - SRAM timing
     - typical-only Liberty derated by 10%, so every SRAM path is an estimate
   * - top IR
     - rests on the partition's strap pieces in the abstract
   * - DRC
     - the top's DRC covers 456 of 2,280 windows, as the command chooses
       (release run)
   * - partition global route
     - clean only with the M6 pin-access reserve cut to 10% (wcs_vrf route
       1)
   * - top size
     - 35,299 logic cells of the top's own against about 18,000 estimated
       (``make check-targets-top``, release run; top route 4: 27,156; and
       Flinders-WCS plan, section Size)
   * - overlapped fill, one-bank traffic
     - 169 to 172 cycles with no bound (bench ``swap_load``, commit 701463e)
   * - surviving mutants
     - partition mutants 97, 12 and 107 and top mutant 105 survive, each
       shown unreachable from the ports. The release run's top caught 30 of
       30 and 19 of 20, its partition 29 of 30 and 18 of 20
