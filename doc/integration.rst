Flinders-WCS integration
========================

``wcs_top`` is placed once in every compute unit as a hard block of 290.03 by
754.11 um. It holds four copies of the hardened partition ``wcs_vrf``.
``u_vrf0`` and ``u_vrf1`` stand upright in the south, and ``u_vrf2`` and
``u_vrf3`` are mirrored about the x axis in the north, so that every
partition's north face looks at the middle region. The middle region holds
the eight store macros, the swap controller, the crossbars and the ring stop.
Signal wires use M2 to M7 (``flow/wcs_top/config.mk``), M7 also carries
supply straps, and M8 and M9 form the supply mesh (``flow/wcs_top/pdn.tcl``).
The parent should therefore plan no routes over the block.

The outline was read by ``make check-targets-top`` in the release 1.0 run
(1:2.600). The floorplan script has not changed since, and clean run 6
passed the same check with channels of 10.81 um between the partitions.

Release
-------

These notes describe the release in the table below. Earlier releases are
described in Flinders-WCS releases.

.. list-table::
   :header-rows: 1

   * - item
     - current release
   * - release
     - 1.2, commit a156e12 (Flinders-WCS releases, section Release 1.2)
   * - built by
     - clean run 6, one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
       clone of that commit (record "make signoff from a clean checkout,
       sixth run: the top ECO's last step")
   * - frozen version of both levels, and the partition's ECO
     - final netlists byte for byte those of clean run 5, release 1.1
       (record "make signoff from a clean checkout, fifth run: the setup
       margin of the top's round and the repair rounds on the routed ECOs")
   * - the top's ECO
     - built by clean run 6, final netlist byte for byte that of the trial
       top ECO 5 (record "wcs_top ECO 5: threshold swaps on the routed ECO,
       with useful skew at two store macros")
   * - open
     - flat timing of the ECO version (``flat-timing-eco`` in
       ``signoff/pending``), setup -1.1 ps

Figures of the frozen design and of the partition's ECO name clean run 5,
which clean run 6 repeated byte for byte, and figures of the top's ECO name
clean run 6. Where no record of the current release gives a figure, an older
run is named and the text says so. These are the release 1.0 run (record
"make signoff from a clean checkout, third run: release 1.0", commit
cf6386c), the scan joins run on the netlist of top route 4 (record
"wcs_top scan shift hold at the chain joins") and the trial top ECO 5. The
partition of the release 1.0 run is the current one, since its final
netlist has not changed since (README, section Status), but its top had an
earlier global route.

Versions and hand-off
---------------------

The integrator receives one of two versions of the block. The frozen
version is built with the ASAP7 platform as shipped. The kit-update ECO
version is the frozen design taken through the kit update by ECO: XOR,
XNOR, majority, full-adder and half-adder cells are barred and M2 to M7
capacitance rises by 10% (Flinders-WCS plan, section Kit update). Both
versions have the same outline, ports, pins, macros and partition
placements.

.. list-table::
   :header-rows: 1

   * - item
     - frozen version
     - ECO version
   * - hand-off target and folder
     - ``make handoff``, ``build/handoff/frozen/<level>``
     - ``make handoff-eco``, ``build/handoff/eco/<level>``
   * - cell libraries and extraction rules
     - the ASAP7 platform
     - the updated copy of the platform (``build/kit/asap7``)
   * - ``wcs_vrf`` sign-off
     - SIGNOFF PASS, setup +12.7 ps, hold +1.2 ps at FF (clean run 5)
     - SIGNOFF PASS, setup +4.2 ps, hold +2.5 ps at FF (clean run 5)
   * - ``wcs_top`` sign-off
     - SIGNOFF PASS, setup +7.5 ps, hold +9.1 ps at FF (clean run 5)
     - SIGNOFF PASS, setup +3.2 ps, hold +7.0 ps at FF (clean run 6)
   * - flat timing of both levels
     - passes, setup +2.7 ps, hold +1.6 ps at worst (clean run 5)
     - open, setup -1.1 ps on the drain data of ``u_vrf3`` bit 194 into
       store bank 3, hold +2.5 ps at worst (clean run 6)
   * - instances changed from the frozen version
     - none
     - partition 1.30% (355), top 4.88% (1,721), no macro, partition or
       port moved (``make eco-check`` in clean run 5, ``make
       eco-top-check`` in clean run 6)
   * - clock tree
     - as built by the flow
     - the same, except the clock buffers of the two bank-3 store macros
       (``clk_sram_6``, ``clk_sram_7``), which are RVT instead of LVT
   * - power, whole block, sign-off
     - 330.2 mW (clean run 5)
     - 334.2 mW (clean run 6)
   * - files beyond the common set
     - none
     - the ECO's make file and scripts (``eco/``), the kit update's list
       (``flow/kit/kit_changes.tcl``), and the scripts of the repair round
       and the last step (``flow/common/``)

Each folder holds the routed database, the GDS, the netlist, a SPEF for each
corner, the resolved SDC of each mode, a README and a manifest with the size
and SHA-256 of every file (``flow/handoff.mk``). The partition's folder also
holds its LEF and its Liberty view at each corner, the views that the top
was timed on. ``make handoff-check`` and ``make handoff-check-eco`` passed
in clean run 6. Note the following when the folders are read:

- The three SPEF files of a level hold the same extraction under three
  names, because the kit has one set of extraction rules. Only the cell
  libraries differ between corners. The ECO's SPEF uses the updated rules.
- The resolved SDC refers each port budget to the clock pin of the register
  nearest the mean clock arrival (``-reference_pin``). The committed SDC
  measures that mean through a procedure of the sign-off installation
  instead.
- The resolved ``shift`` SDC holds SE at 1 on each scan flop by pin name and
  leaves the ``scan_en`` port free, with the budget given under Port budgets.
  A constant on the port would leave the registers behind the clock gates
  without setup or hold checks, because OpenSTA passes no clock edge through
  an ICG whose SE is held at 1. The folders of release 1.2 still hold
  ``scan_en`` at the port and have that fault.
- The SRAM macros, 8 in the store and 8 in each partition, are empty cells
  in the GDS, because the kit has no layout for them (the platform's
  ``GDS_ALLOW_EMPTY``, ``flow/wcs_top/config.mk``). The partitions' own
  layout is merged into the top's.
- No LEF or Liberty view of ``wcs_top`` itself is handed off. The parent
  must write them from ``wcs_top.odb``.

Pins
----

Each west and east port of the top sits in front of the partition pin on its
net, at the same y and on the same layer, with its port buffer in the 8 um
strip between the edge and the partition (``flow/wcs_top/pins.tcl``). The
pins of these two edges therefore come in four groups, one for each
partition. The north pins are spread along the north edge on M7 by the pin
placer. Their positions, ``clk`` and ``ring_clk`` among them, are given in
no run record and must be read from ``wcs_top.odb``. The ECO moved no port,
so both versions have the same pins.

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

The counts are those of Flinders-WCS plan, section Floorplan. The partition
has 291 pins on its west face and 772 on its east face, all on M4, and 558
on its north face on M5. The side pins stay off M6 because the M4 and M6
track offsets differ by a quarter pitch, and the mirrored copies could not
put both layers on their tracks. The ports and their meaning are in
Flinders-WCS interface, sections Top ``wcs_top``: ports and Partition
``wcs_vrf``.

The partition abstract
----------------------

The top is built on an abstract of the routed partition, which ``make
abstract-vrf-top`` writes from the partition's final database and its
extracted SPEF (``flow/wcs_top/abstract.tcl``). It contains a LEF of 274.05
by 109.62 um (``make check-targets-vrf``, release 1.0 run, and sign-off's
die area of 30,041.4 um2 in clean run 5 agrees) and one Liberty view for
each corner. Each view is written in a session of its own, because with
several corners loaded every view got the slow corner's clock-to-output. In
the ECO version the views come from the partition's ECO.

* The partition's functional SDC is read without its port drivers, loads and
  budgets. A driver on ``clk`` would add its delay to every arc.
* Every setup and hold arc is measured again with the derates in force and
  written as a table over eight input transitions from 5 to 1,600 ps.
* Every input gets a ``max_transition``, the largest edge at which the cells
  that it drives inside the partition stay within their own limits.
* The clock tree paths are kept, and the top takes their midpoint as the
  partition's insertion delay. The tree stage stops on a view without them
  (``make view-insertion-selftest-top``).
* The supply pins are the partition's M6 straps, each written as pieces of
  one M7 pitch (10.8 um) and cut under the top's M7 straps of the other net.
  The static IR analysis puts a pin shape's current at the middle of the
  shape, and with whole straps most of the top's worst VDD drop fell on a few
  microns of partition strap (Flinders-WCS plan, section Power).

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
``ring_clk`` (10 ns) are asynchronous (``constraints/wcs_top.func.sdc``,
``constraints/wcs_top.shift.sdc``). The SDC limits clock-path slew to 100 ps,
and sign-off holds register clock pins to 60 ps at TT.

The top's core tree is built by ``flow/wcs_top/clock_tree.tcl`` ahead of the
tree builder. A root BUFx16f 3 um below the ``clk`` pin drives a spine of
BUFx16f on M7 over ``u_vrf3`` and ``u_vrf2`` to a hub in the middle region.
The hub has one BUFx16f driver for each partition branch and one for a delay
chain. Each branch is three BUFx12f and BUFx6f trims to a partition's clock
pin. The chain of BUFx6f delays the top's own registers, clock gates and
store SRAMs by about the partitions' insertion delay, and its length and the
trims are set again on the global route and on the extracted first route.
The clock nets that cross a partition are routed at twice M7's width and
spacing. The ring clock has a root buffer at its pin and a BUFx16f spine
over the partitions and on, in steps of at most 75 um, to the centre of the
ring registers' box, and the tree builder makes the rest of its tree. The
structure is described in Flinders-WCS plan, section Clocking.

In the ECO version the two store macros of bank 3
(``u_swap_store.bank[3].macro[0]`` and ``macro[1]``) take their clock
through RVT copies of their own BUFx12f buffers, ``clk_sram_6`` and
``clk_sram_7``. They capture about 8.3 ps later at SS and 3.9 ps later at FF
than in the frozen version (top ECO 5, in a what-if session on the
database that the step starts from, which clean run 6 rebuilt exactly). This
is useful skew for the drain data into them. Their inputs keep at least
+7.0 ps of hold at FF, the worst hold of the ECO (clean run 6).

Every port budget counts from the mean clock arrival at the block's
registers, so the parent must balance ``clk`` as a sink whose registers lie
well behind the pin. The release 1.0 run measured the store SRAMs 789.9 ps
behind ``clk`` at SS and the partition clock pins 412.8 ps on average, with
the partitions' registers a further 380.8 ps behind their pins (233.3 ps at
FF). The partition figures were taken on the current partition netlist.
The top figures were taken on an earlier top layout, and no record of the
current release gives the top's insertion at either corner.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen version
     - ECO version
   * - top port registers from their mean, SS, sign-off (limit 45.45 ps)
     - 13.8 ps (clean run 5)
     - 14.4 ps (clean run 6)
   * - worst top register clock pin, TT, sign-off (limit 60 ps)
     - 43.5 ps (clean run 5)
     - 43.3 ps (clean run 6)
   * - partition port registers from their mean, SS, sign-off (limit
       45.45 ps)
     - 32.5 ps (clean run 5)
     - 34.4 ps (clean run 5)
   * - worst partition register clock pin, TT, sign-off (limit 60 ps)
     - 56.5 ps (clean run 5)
     - 46.6 ps (clean run 5)
   * - partitions' I and O registers from the mean of all core registers,
       flat timing (DR-10, limit 45.45 ps)
     - -38.1 to +19.7 ps at SS, -21.0 to +16.6 ps at FF (clean run 5)
     - -38.7 to +19.1 ps at SS, -23.9 to +20.3 ps at FF (clean run 6)
   * - clock-path slew at every tree pin, every mode and corner (limit
       100 ps)
     - no pin over (``make clock-report-top``, ``make clock-report-vrf``,
       clean run 5), worst values not recorded
     - not measured in clean run 6 (``make clock-report-vrf-eco``, ``make
       clock-report-top-eco``)
   * - the top's ``core_clk`` insertion at SS and FF, and ``ring_clk``
       insertion
     - not recorded
     - not recorded

Port budgets
------------

The budgets come from ``constraints/wcs_top.func.sdc`` and
``constraints/wcs_top.shift.sdc`` and are counted from the mean clock
arrival at the registers. Every minimum delay is 0. Each input is driven by
a ``BUFx2_ASAP7_75t_L`` and each output loads 4 fF, which stands for the
parent's own port buffer and about 20 um of wire. The clock uncertainty is
27 ps for setup and 8 ps for hold, with a 5% on-chip derate on cells and
wires and 10% on the store macros, whose timing view is typical only.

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
   * - ``scan_en`` in
     - core_clk and ring_clk
     - held at 0
     - 4,000

In ``func`` the scan inputs have no setup check, because with ``scan_en`` at
0 they reach only SI pins of scan flops. ``make scan-inputs-top`` proves
this on the frozen version's final netlist, and it passed in clean run 6.
Their hold check stays. The resets are bounded to one period of their clock
with the clock latency ignored (909 ps for ``rst_n`` in ``func``, 10 ns
otherwise) and have no hold check. Paths between the two clocks are bounded
the same way.

Inside the top each partition has budgets of its own
(``constraints/common.sdc``). They are 35 ps larger on the sides for the
top's port buffer and channel (400 ps into the west face, 445 ps out of the
east face), and 450 ps in and 500 ps out on the north face.

Supplies and IR drop
--------------------

The top's grid is defined without supply pins. Its M9 straps meet a bump
array, and sign-off feeds the grid at the bump positions that ``make
power-sources-top`` writes from the floorplan into
``flow/wcs_top/power_sources.toml``. There are 83 VDD and 82 VSS bumps of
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

The widths and pitches are those of ``flow/wcs_top/pdn.tcl``, and the
partition's grid (``flow/wcs_vrf/pdn.tcl``) has the same M1, M2, M5 and M6
layers. The static IR-drop limit of 3% a rail is shared between the levels
because their drops add (Flinders-WCS plan, section Power).

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - frozen version
     - ECO version
   * - ``wcs_vrf``
     - 1.0%
     - 0.89%, worst rail (clean run 5)
     - 0.91%, VSS (clean run 5)
   * - ``wcs_top``
     - 2.0%
     - 0.82% VSS, 0.75% VDD (clean run 5)
     - 0.83%, VSS (clean run 6)

The worst rails add up to 1.71% in the frozen version and 1.74% in the ECO
version. The top's figures rest on the strap pieces of the abstract.
Sign-off's power figure for the partition alone is 61.9 mW in the frozen
version and 62.5 mW in the ECO version (the rows of clean run 5 in
``runs/signoff.csv``).

Scan
----

Every register is on a chain except the four flops of the two reset
synchronizers. A scan flop (``SDFHx1``) shifts through its QN output, so a
chain with an odd number of flops comes out inverted. Each partition brings
8 chains, which the top takes straight from its scan inputs to the
partition's ``scan_in`` pins and back from ``scan_out`` to its scan outputs.
The top's own chains stay among its own flops, so no chain runs between a
top flop and a partition flop and the top has no lockup latches.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains
     - clock
     - flops
   * - 0 to 31
     - partitions, bits 8p to 8p+7 for SIMD p
     - core_clk
     - 923 each, inverted (release 1.0 run)
   * - 32 to 35
     - top core
     - core_clk
     - 1,911 in all on top route 4 (scan joins)
   * - 36
     - ring
     - ring_clk
     - 311 on top route 4 (scan joins)

The partition chains are those of the current partition. The top's chains
are stitched by location after placement, so their lengths and polarity
can change with the layout, and no record of the current release gives
them. They must be read from the hand-off netlist. Clean run 5 passed
``make scan-shift-top`` on all 37 chains, and clean run 6 passed it again.
These scan checks read the frozen netlists and were not run on the ECO
netlists, which sign-off proves equivalent to the frozen design's
synthesis.

To shift, hold ``scan_en`` at 1 and run both clocks at 10 ns, asynchronous to
each other. The clock gates have SE tied to ``scan_en``, so they are
transparent while shifting. The shift SDC gives the tester 4 ns on each side
of every chain. Flat timing in ``shift`` passes hold at FF with +1.6 ps at
worst in the frozen version (clean run 5) and +2.5 ps in the ECO version
(clean run 6), the joins at the partition pins included. After shift,
``scan_en`` must return to 0 and both resets must be given before functional
use, because the context table and the ring stop hold whatever was shifted
in.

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

Open items and known weaknesses
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - what the integrator should know
   * - flat timing of the ECO version
     - Slow ``func`` setup misses by 1.1 ps on the drain data of ``u_vrf3``
       bit 194 into store bank 3, where sign-off's timing view of the
       partition reads +3.2 ps (clean run 6). Flat timing reads the
       partition's own netlist and parasitics, which are 4.3 ps slower on
       that path. The ECO's last step has no faster cell left there, and
       the top's ECO has used 4.88% of its 5% budget of changed instances
       (clean run 6). The ECO version is not fully closed until this check
       passes.
   * - the drain data into the store
     - This is the tightest path of both versions, +7.5 ps at sign-off and
       +2.7 ps in flat timing in the frozen version (clean run 5), +3.2 ps
       at sign-off in the ECO version (clean run 6).
   * - insertion delay
     - The partition's tree misses its target of about 250 ps (380.8 ps at
       SS with the late derate, release 1.0 run), and the top's misses its
       target of about 450 ps (store SRAMs at 789.9 ps, release 1.0 run on
       an earlier top layout). No sign-off check covers these targets.
   * - the top's tree across corners
     - The chain's buffers fall to about half their delay at FF and the
       partitions' insertion to 64%, so the chain and trims are chosen for
       the worse corner (Flinders-WCS plan, section Clocking). The partition
       registers still stay within 45.45 ps of the core mean at SS and FF
       (table above).
   * - SRAM timing
     - The store and bank macros have typical-only Liberty, derated by 10%
       in the SDC, so every timing figure that crosses an SRAM is an
       estimate.
   * - SRAM layout
     - The SRAM macros are empty cells in the GDS, and the parent must
       supply their layout.
   * - DRC
     - The DRC deck ran on 456 of the top's 2,280 windows and on 62 of the
       partition's 308, as the command chooses (clean run 6). The other
       windows are not checked.
   * - overlapped fill
     - The fill of a drain with a fill has no throughput bound when
       execution takes one bank in every cycle (Flinders-WCS interface,
       section Progress and completion).
