Flinders-WCS plan
=================

Flinders-WCS is the vector register file and wave context swap of one GPU
compute unit. Each of the four SIMDs has a partition, ``wcs_vrf``, holding the
registers of eight resident waves in 32 KB of SRAM, and the top, ``wcs_top``,
holds a 64 KB store for 16 saved waves, the swap controller that moves waves
between the two, and a control ring stop. The block is built in ASAP7 with the
kit's fakeram macros and signed off at 1.1 GHz (909 ps) at SS, 0.63 V and
100 C with 5% OCV, and for hold at FF as well. The chip has 96 compute units
and one of these blocks in each.

The port behaviour, the register map and the reset rules are in
``doc/interface.rst``. This page explains how the design meets them and
derives its sizes and margins.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - partition module, level and sign-off name
     - ``wcs_vrf``, instances ``u_vrf0`` to ``u_vrf3`` for SIMD 0 to 3
   * - top module, level and sign-off name
     - ``wcs_top``
   * - core clock
     - port ``clk``, SDC clock ``core_clk``, 909 ps in ``func``
   * - ring clock
     - port ``ring_clk``, SDC clock ``ring_clk``, 10 ns, asynchronous
   * - modes
     - ``func``, and ``shift`` with ``scan_en`` at 1 and both clocks at 10 ns
   * - resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), active low
   * - swap buffer depth
     - ``SWAP_DEPTH`` = 8 (see Budgets)

Data organisation
-----------------

A row is 256 bits, one 32-bit register for 8 threads, and a wave's 32
registers of four quarters fill 128 rows (4 KB). In a partition, the row
(slot, register, quarter) is kept in bank ``(register + quarter) mod 4`` at
bank row ``{slot, register}``. The four quarters of one register therefore
sit in four different banks at the same bank row, and a request that reads
three registers at one quarter usually finds three different banks. A bank is
two ``fakeram_256x128`` side by side (bits 0 to 127 and 128 to 255) and makes
one access a cycle.

A swap walks the rows in swap order, where swap row ``k`` is register
``k[6:2]`` at quarter ``(k - k[6:2]) mod 4``. Swap row ``k`` then always lies in
bank ``k mod 4``, so an idle drain or fill visits the banks round robin. An
earlier order (register-major) stepped the bank by two at every register
boundary and collided once a register with one-bank execution traffic; this
was review finding DR-7.

In the store, context ``c`` lies in macro ``c[3]`` of every swap bank at macro
row ``{c[2:0], r[6:2]}``, and row ``r`` of a context from SIMD ``p`` lies in
swap bank ``(r + p) mod 4``.

Partition
---------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work before the edge
     - placed
   * - 1
     - I
     - none: the request and write-back are registered at the port
     - west face
   * - 2
     - D
     - bank numbers, arbitration, drain and fill choice, address and data
       mux, the run to the bank
     - each bank's pin channel
   * - 3
     - M
     - buffering to the macro pins
     - macros
   * - 4
     - X
     - macro access, four AND-OR stages east along the operand buses
     - east of bank 3
   * - 5
     - O
     - the run to the east face
     - east face

A request at the west port in cycle 0 gives operands at the east port in
cycle 5. A write-back passes I, D and M, so every bank access of execution
happens at M and a read issued one cycle after a write-back to the same row
sees the new data.

Arbitration
~~~~~~~~~~~

Execution owns its banks first, in the order write-back, bus 0, bus 1,
bus 2. The drain then takes a bank that execution left free, and the fill
another. The rules of ``doc/interface.rst`` (reads of one row share an access,
losers read zero and raise ``op_conflict``) are decided in the I to D cycle
from the I registers alone, so the result is registered at D with the bank's
address and data.

Bank-to-operand crossbar
~~~~~~~~~~~~~~~~~~~~~~~~

The three operand buses run east through the four bank channels. Each channel
ANDs its bank's read data with the bus's select for that bank and ORs the
result into the bus, so after the last channel every bus holds the one row
selected for it, or zero. A channel also selects its bank's data for the
drain and sends it north to the swap-out buffer. Only M6 runs east over the
macros (they block M1 to M4 and M5 is vertical), and with the buses passing
through the channels at most 768 operand bits and their control cross any
macro, against about 1,130 M6 tracks over the 84 um macro row after the
straps. Design-review finding DR-6 had all 1,024 read-data nets crossing bank
3 in an earlier floorplan.

Swap engine
~~~~~~~~~~~

The swap engine runs one slot's drain and fill. The drain reads rows in swap
order into the swap-out buffer whenever the row's bank is free, and it may
take row k+1 first when row k's bank is taken (a two-row window). A read is
started only when its buffer entry (row mod ``SWAP_DEPTH``) is free. Rows
leave the buffer in order, row k only in a cycle whose phase is ``k mod 4``,
which is the cycle in which the top writes that SIMD's rows into the swap bank
that holds row k. The fill takes rows from the top into the swap-in buffer,
writes them to the banks with the same window, and returns one credit for
each freed entry, in row order. When a drain and fill run together, the fill
writes row k only after the drain has read it.

Credits return in row order because the top sends rows in order and the
entries are kept by row index. With credits returned as entries free, a row
k+1 written ahead of a row k that waits for a busy bank would free a credit,
and the top's next row (k+SWAP_DEPTH) would land in the entry that row k
still holds. This case came from a second review of the plan and is a
directed bench run (``credits``).

Top
---

Swap controller and context table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller registers a command at the north port, judges it in the next
cycle against the 16-entry context table, and registers the result on
``swap_st_*``. The table holds a state, a wave number, a home SIMD and a
layout per context. The layout is the SIMD that drained the context, and it
fixes the swap bank of every row. It differs from the home once a MAP_ENTRY
write re-homes a saved context, and the fill must then still find each row
where the drain put it. Accepted commands start the partition's swap engine
and, for a fill, the SIMD's fill engine at the top. The allocation rules
favour an overlapped drain and fill (contexts in different store macros) and
balance the two macros for a drain alone, because a drain with a fill can
overlap only when the other macro has room (DR-8).

Software maps contexts through posted MAP_ENTRY writes that rest on shadow
reads. A shadow may be 8 ring cycles old, a posted write lands up to 16 ring
cycles after its frame, and on a ring of 96 stops the write frame comes
back one loop, perhaps 200 ring cycles, after the read. So each context
counts 4,095 core cycles (372 ring cycles) after its drain or fill ends, and
refuses MAP_ENTRY writes while it counts, which covers a write up to 320
ring cycles after its read. A command's take needs no count, because the
context then refuses writes as draining or filling until its swap ends. The
counters cost 16 times 12 flops.

Store and swap crossbars
~~~~~~~~~~~~~~~~~~~~~~~~

The store is four swap banks of two ``fakeram7_256x256``. A two-bit phase
counts core cycles. In a cycle of phase f, SIMD p writes swap bank
``(f + p) mod 4`` and its fill engine reads from the other macro of the same
bank, so the four SIMDs never meet in a bank and each moves one row a cycle
in each direction. A drain on SIMD p therefore puts row r in bank
``(r + p) mod 4``, and a fill on SIMD p' of a context with layout l reads
row r in a cycle of phase ``(r + l - p') mod 4``. For example, a context
drained on SIMD 0 and filled on SIMD 1 has its row 0 in bank 0, which SIMD 1
reaches in phase 3. The drain crossbar takes the partition's registered
``sw_out`` straight to the macro pins at the next edge. The fill crossbar
selects each SIMD's data with the phase of the cycle in which the read was
addressed, delayed by the macro latency, and the row index travels with the
data. Selecting with the current phase sent every filled row to the
neighbouring SIMD (DR-2).

Ring stop
~~~~~~~~~

The control ring is 8 bits wide on its own 100 MHz clock. The stop is one
register stage; it serves frames addressed to it by a hop count of zero and
lowers every hop count by one. The registers that live in the core (context
table view, prefetch enables, status, counts, errors) are read through shadow
copies that a request and acknowledge handshake refreshes, and ring writes to
them are posted into the core by the same handshake. The handshake's request
and acknowledge cross through two-flop synchronizers, and the payload in each
direction is held stable while it crosses.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``core_clk``
     - 909 ps (``func``), 10 ns (``shift``)
     - partitions, controller, store, crossbars, the core side of the ring
       handshake
   * - ``ring_clk``
     - 10 ns
     - ring stop, shadows, the ring side of the handshake

The clocks are asynchronous. Every crossing between them is a two-flop
synchronizer or data held stable under a synchronized handshake.

Each reset is asserted asynchronously into a two-flop synchronizer of its own
domain and released on that domain's clock. Two plain flops follow the
synchronizer, and every synchronous reset in the domain is taken from the
second. The synchronizer's output falls between clock edges, and a reset taken
from it directly could clear some flops of a posted write's request and
payload and not others. The core reset then passes one register per
partition at the top and one inside the partition. The reset lengths and the
first accepted cycle in ``doc/interface.rst`` follow from these stage counts.

Floorplan
---------

Partition
~~~~~~~~~

The partition's area at 52% utilization over the core, counting standard
cells and macros, is

.. math::

   A = (A_{cells} + 8 \times 16.72 \times 84) / 0.52

With about 5,000 um2 of cells (about 8,000 scan flops at 0.37 um2 and about
19,000 other cells at 0.1 um2) this is about 31,000 um2, and at 2.5 to 1 the
outline is about 279 by 112 um. The first placement's figures replace these
estimates in the table of results in the README.

The eight macros (16.72 by 84 um each) stand in one row across the middle, as
four bank pairs whose pins face a shared channel: the left macro of a pair is
mirrored and the right one upright, since the fakeram's pins are all on its
left edge on M4. Each channel holds the bank's D registers, its hold buffers,
its stage of the operand buses and its swap-out select. Request decode sits
between the west face and bank 0, and the X and O registers between bank 3
and the east face. The swap engine and its buffers fill the bands north of
the macros, under the ``sw_`` pins, and write data runs east in the band
south of the macros on M4.

.. list-table:: Partition pins by face
   :header-rows: 1

   * - face
     - ports
     - pins
     - layers
   * - west
     - ``issue_*``, ``wb_*``
     - 291
     - M4
   * - east
     - ``op_*``
     - 772
     - M4
   * - north
     - ``clk``, ``rst_n``, ``scan_*``, ``sw_*``
     - 558
     - M5

The east face is about 107 um tall and carries 772 pins, 7.2 a micron,
against 20.8 M4 tracks a micron. The side pins are on M4 alone: with pins on
M6 as well, the mirrored partitions at the top could not be put on the track
grid of both layers at once (``runs/wcs_top-place-01.rst``).

Top
~~~

The top outline is about 300 by 780 um (1 wide by 2.6 tall). From south to
north it holds partitions 0 and 1 upright, the middle region, and partitions
2 and 3 mirrored about the x axis, so that every partition's north face looks
at the middle region. Channels between partitions are at most 12 um wide. A
strip of about 8 um on the west and east edges holds the port buffers. The
middle region, about 280 um tall, holds the eight store macros (33.25 by 84
um) in two rows of four, the controller, the crossbars and the ring stop. The
swap buses of partitions 0 and 3 cross partitions 1 and 2 on M7, with
repeaters in the channels.

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``issue_*``, ``wb_*``
     - 1,164
   * - east
     - ``op_*``
     - 3,088
   * - north
     - ``swap_cmd_*``, ``swap_st_*``, ``ring_*``, clocks, resets, scan
     - 134

Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps and macro grids
from M4 to M5, with its supply pins on M6. The top adds M7 straps that land on
the partitions' M6 pins and an M8 and M9 mesh fed from a bump array on M9 at
about 50 um per rail. The static IR-drop limit of 3% per rail is shared as
1.0% in the partition and 2.0% at the top, since the drops of the two levels
add. Macro power is taken as 2.5 mW for each ``fakeram_256x128`` and 4 mW for
each ``fakeram7_256x256``.

The partition's abstract gives each of its M6 supply straps as pieces of one
M7 pitch (10.8 um), with the same metal, cut under the other net's top
straps. The static analysis puts the current of a macro's supply pin shape
at the middle of that shape, and with whole 271 um straps 21 of the 24.7 mV of
the top's worst VDD drop fell on the few microns of partition strap between
that point and the nearest top strap (top route 2), where the partition's
cells in fact draw their current all along the strap.

Clocking
--------

``core_clk`` enters each partition on the north face and the top in its
middle region. ``ring_clk`` reaches only the ring stop and the ring side of
the crossings at the top. Port budgets count from the mean clock arrival at
the registers of each level, so tree latency is not part of any budget, but
every register on a port path must arrive within 5% of the period (45.45 ps)
of that mean at every corner. In a partition those are the I registers, the
O registers, the swap-in entries and the swap-out data registers, 3,410 of its
7,384 registers.

The partition's tree is the project's own (``flow/wcs_vrf/clock_tree.tcl``),
built before the tree builder runs, which then has nothing left to do. Every
clock pin sits behind the same stages:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - placed
   * - root
     - one BUFx16f, and a BUFx16f repeater every 60 um of the way to the trunk
     - 3 um below the ``clk`` pin on the north face
   * - trunk
     - a binary tree of BUFx4f to BUFx12f, seven levels
     - each buffer on the line between its two children
   * - taps
     - 84 BUFx16f (partition route 5), each driving up to 16 leaf drivers
       within 40 um
     - in the middle of their leaf drivers
   * - leaf drivers
     - ICGx4 clock gates and BUFx4f buffers, each driving up to 24
       registers within 32 um; one BUFx12f for each SRAM
     - in the middle of their cluster; the SRAM's buffer beside its pin

Each of the 27 clock gates of the RTL drives a 256-bit row register whose bits
lie all over the partition (a swap-out entry spans 165 by 83 um), so the gate
is copied once for each cluster of its registers, with the same enables: 786
gates in all. The ungated registers, the I and O registers among them, sit
behind leaf buffers at the same depth, so that gated and ungated registers,
port registers and SRAMs all see the same number of stages. The taps are
found by splitting the leaf drivers at the median, and the trunk by splitting
the taps at the median to a fixed depth.

The trunk is balanced by measurement. Each trunk buffer is moved along the
line between its two children until the registers below both halves have the
same mean clock arrival at SS. At the tree stage, on placement parasitics with
M4's wire values, the earlier child's buffer is made one size weaker where the
line runs over a macro or the buffer already sits on its later child. At
global route the trunk is balanced again on the routed trunk, by moves alone,
and the hold repair follows (``route_balance.tcl``); the port budgets are
then read again, so that they count from the balanced tree's mean. Nets between clock buffers
are routed on M5 and M6 only, since M6 is the one layer that runs east over
the macros; left free, a trunk net between two bank channels went round the
macros on M4 and M5, 213 um for 52 um apart. Leaf nets route on M2 and M3,
and are short so that their resistance (48.5 ohm/um extracted) matters
little. The SDCs limit clock-path slew to 100 ps at every corner. Sign-off
holds register clock pins to 60 ps at the typical corner, which is about the
same edge at the slow corner. OpenSTA does not apply a ``-clock_path`` limit
given on a clock, so sign-off's slew check cannot see the 100 ps. Our own
clock report measures it at every pin of each tree, in both modes at SS and
FF, on the final layout of both versions: ``make clock-report-vrf`` and
``make clock-report-top`` on the frozen databases, and ``make
clock-report-vrf-eco`` and ``make clock-report-top-eco`` on the ECO
databases with their own parasitics and the updated kit. ``make signoff``
fails on any pin over the limit.

The top's core tree is the project's own as well (``flow/wcs_top/clock_tree.tcl``).
Each partition clocks its registers about 338 ps after its ``clk`` pin at SS
(the midpoint of the clock tree paths in its timing view), so at the top the
partition pins are clocked early and the top's own registers late by the
same amount. The ``clk`` pin is on the north face, and the four partition pins
lie on one vertical line, each on the face that looks at the middle region
or at the channel beside it, so the tree is built around a hub on that line
in the middle of the middle region:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - placed
   * - root and spine
     - BUFx16f at the pin, then one in the channel between ``u_vrf3`` and
       ``u_vrf2``, one at the middle region's north edge and one for each
       75 um on to the hub
     - on the partition pins' line, the runs over the partitions on M7
   * - hub drivers
     - one BUFx16f for each branch and one for the chain, all driven by the
       spine's last buffer
     - at the hub
   * - partition branches
     - three BUFx12f from the hub to each partition pin, and BUFx6f trims
       in front of the pin
     - on the same line; the last buffer beside the pin, in the channel for
       ``u_vrf0`` and ``u_vrf3``
   * - delay chain
     - BUFx6f, as many as match the partitions' insertion delay (16 on top
       run 7), and trims in front of the trunk
     - from the hub across the middle region to the trunk's first buffer
   * - register tree
     - as in the partition: clock gates copied to each cluster of their
       registers, leaf buffers, one BUFx12f for each store SRAM, BUFx16f
       taps and a binary trunk of BUFx12f, balanced by moving its buffers
     - middle region
   * - registers beyond the partitions
     - a BUFx6f leaf buffer for each band, fed over the partitions from the
       trunk level whose delay matches the way
     - the channel between ``u_vrf2`` and ``u_vrf3`` and the strip at the
       north edge, with a buffer in each band crossed

Because the branches to ``u_vrf0`` and ``u_vrf3`` are alike, and so are those
to ``u_vrf1`` and ``u_vrf2``, the four partitions track each other across
the corners, and the trims only make up for the longer wires of the outer
pair (43 ps at SS and 35 ps at FF before trims on top run 7). The top's
registers do not track the partitions as closely: the chain's buffers fall
to about half their delay at FF, and the partitions' insertion, which has
more wire in it, to 64%. The chain's length and the trims are therefore
chosen together for the smallest offset between each partition and the
top's register mean at the worse of SS and FF, and they are set again on
the global route and on the extracted first route of the repair round
(``clock_trim.tcl``), where chain buffers may also be taken out. Every net
of the tree that crosses a partition runs about 117 um on M7 with no place
for a repeater, and at M7's own width the far end of such a run reached
113 ps of slew at SS (top route 7), so those nets take a non-default rule of
twice M7's width and spacing. The ring clock has a root buffer at its pin,
a BUFx16f in each band on the way to the middle region, like the core
spine, and from the middle region's edge BUFx16f at most 75 um apart to the
centre of the ring registers' box; the tree builder makes its tree from the
last of them. The builder moves the driver of the net that it is given to
the centre of that net's registers, so a spine that ended at the region's
edge would leave one net of about 100 um there, whose far end is over the
SDC's 100 ps clock slew limit at SS. Left to the builder, the ring tree's
root sat among the ring registers at the end of about 380 um of one net
from the pin, with a 175 ps edge at its input (top route 8).

Repair on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels repair once on their extracted first route, in a session of its
own (``flow/common/route_repair.tcl``), and route every signal net again.
The resizer estimates each net it touches by placement, and that estimate
passes nets that the extraction shows over the slew limit, most of all nets
with many loads and long wires from weak drivers. So before the repair the
nets over the limit on the extracted values get buffers: loads split into
groups of at most 16 and 50 um of half-perimeter with a BUFx4f each, a lone
driver's wire taken over by a buffer beside it (BUFx4f in the partition,
BUFx12f at the top, where the runs over the partitions start), with a
repeater halfway where the farthest load lies over 80 um away in the
partition and 120 um at the top. The second route lays a long net anew more
than a short one: on top route 13 pins of nets over 120 um read up to 1.46
times their first-route edge after it (230 to 333 ps on one), those of
shorter nets up to 1.28 times, the median pin 1.00; and on partition route 5,
before the repeater,
a BUFx4f beside its driver still gave 367.5 ps at loads 140 um away. So nets
over 120 um long with a pin over 200 ps are buffered as well. Hold cells
whose loads lie over 40 um away are buffered before and after the hold
repair, since the hold repair places its cells at the driver. What hold the
repair leaves on input paths is padded at the endpoints, to 12 ps in the
partition and 15 ps at the top (10 ps, the round's hold margin, in the top's
ECO, whose input paths the frozen round has padded already), with a BUFx4f
as the last cell in front of a partition pin. A register clock pin over 72 ps at SS has its driver sized up
once, after the last timing query of the session. The round loads the
routed database without the stock stages' don't-use list and sets it
itself; without it the partition's repair had turned 357 hold cells into
the barred HB4xp67 (``runs/wcs_vrf-clock-tree-1.rst``).

Setup is repaired to a margin over zero, 10 ps in the partition and 15 ps at
the top, because the nets that the round changes are timed by the placement
estimate and every net is routed again afterwards. With no margin at the top,
five endpoints that the round had left passing came out 1.2 to 16.5 ps short
after the second route (top route 10); with 15 ps the top's worst setup
endpoint read +7.5 ps at sign-off (top route 11).

The top then takes threshold swaps on its second route
(``flow/common/route_vt.tcl``, described under Kit update), which change no
wire. Data cells on paths under 8 ps go to a faster threshold voltage, and
so does the driver of a data net with a pin over the slew limit. Then each
path into a partition pin under 12 ps of hold at FF has its cells taken to a
slower threshold voltage, from the pin back, while they keep the setup
margin. Flat timing reads hold into a partition's input registers several
ps worse than the partition's view does: on top route 12 the west
write-back inputs read -3.7 ps flat at FF where the view read +4.5 ps. On
that route the swaps took setup from -6.9 to +8.9 ps in the flow's own
report, cleared the one pin over the slew limit (320.02 ps), and raised 25
partition pins to 12 ps of hold with 33 cells (``runs/wcs_top-route-12.rst``).

The same step keeps setup margin for the kit-update ECO, which has 5% of the
instances to spend and needs most of them for the replacement. Paths
captured by the store SRAMs and by the swap controller's registers are
swapped to 50 and 90 ps more setup than the SDC asks, with that much more
clock uncertainty on their clock pins for the pass. On a trial ECO of top
route 13 without this margin, the replacement and the raised capacitance
took up to 58 ps from the drain data into the store and up to 93 ps from
the swap controller's command decode, and the first repair spent 328
threshold swaps and still missed by 33 ps. With it, the step swapped 428
cells on route 13 (setup +10.4 to +25.1 ps, hold unchanged), and the ECO's
first repair met setup with 22 resized cells (``runs/wcs_top-route-13.rst``).

Test
----

Every register is on a scan chain except the reset synchronizers' two
asynchronous flops. Each partition has 8 chains, and the top has 4 core
chains and 1 ring chain and brings the partitions' chains to its own ports.
Scan flops (``SDFHx1``, output QN only) replace plain flops by script, and
chains are stitched by location after placement. Clock gates are ``ICGx1``
with SE tied to ``scan_en``, so they are transparent while shifting. No chain
ends on a synchronizer's first stage.

In the top's ``func`` mode the scan inputs carry no setup check
(``set_false_path -setup``, with its reason in the SDC): the chains' heads in
``u_vrf0`` lie up to 700 um from the north scan ports, and with ``scan_en``
at 0 no value on a scan input reaches a register. The project's own check
``make scan-inputs-vrf`` and ``make scan-inputs-top`` proves the second half
on the final netlists: every scan input ends, through buffers alone, on SI
pins of scan flops whose SE is ``scan_en``, or at the top on a partition's
scan inputs. Hold from the scan inputs stays checked, and in ``shift`` every
scan path is timed on the 10 ns clock.

The ``shift`` SDC holds SE at 1 on the pins of the scan flops and not on the
``scan_en`` port. OpenSTA passes no clock edge through an ICG whose SE is held
at 1, so a constant on the port would leave every register behind a clock
gate without a setup or hold check (6,912 of the partition's 7,384 registers
sit behind its 27 gates). The port itself takes the scan inputs' 4 ns budget,
which times it into the gates' SE pins. The synthesized netlist has no scan
flops yet and gets no constant. The CI placement check (``make
ci-place-vrf``) fails on any unconstrained endpoint in either mode, and its
self-test (``make check-place-selftest``) holds the constant on the port
instead, which leaves 8,960 endpoints of the CI placement unconstrained.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - west inputs
     - 365 ps outside the top, so 909 - 365 - 27 = 517 ps to the I registers,
       counted from the mean clock arrival; minimum input delay 0
   * - west inputs at the partition
     - 400 ps outside, which leaves 35 ps for the top's port buffer and the
       channel
   * - east outputs
     - 410 ps outside the top, so 472 ps from the O registers; 445 ps at the
       partition
   * - north swap commands
     - 455 ps outside; registered at the port with no logic in front
   * - north swap status
     - 410 ps outside, chosen here since the requirements give no figure
   * - ring
     - 4 ns each way on the 10 ns ring clock
   * - I to D
     - decode, arbitration of three reads, write-back, drain and fill, the
       address and data mux, and the run of up to 170 um to bank 3, about
       0.5 ns
   * - D to M
     - a few microns; bound by the macros' 50 ps hold (derated 10%) plus 8 ps
       at FF, about one delay cell on each of the 1,104 macro inputs (DR-9)
   * - M to X
     - macro access of 218 ps (typical view, derated 10%), then four AND-OR
       stages east, about 0.42 ns
   * - drain path
     - partition output register, top crossbar, swap macro at the next edge
   * - fill path
     - swap macro, top register, partition input register: two cycles
   * - fill credit loop
     - 5 cycles counted register by register
   * - swap throughput
     - with execution idle, all four SIMDs drain and fill one context each
       within 144 cycles of the first command
   * - cells
     - partition about 27,000 placed (about 8,000 registers), top about
       18,000 of its own
   * - SLVT
     - at most 35% of instances at each level
   * - IR drop
     - 1.0% in the partition, 2.0% at the top

Size
~~~~

The cell counts in the table above are estimates from before the first
placement. The routed databases of partition route 4 (``build/wcs_vrf``,
variant ``final``) and top route 4 (``build/wcs_top4``, variant ``final``)
hold the following, counted by master and by the name prefix that the flow
gives the cells it inserts.

.. list-table:: Instances by kind after routing, partition route 4 and top route 4
   :header-rows: 1

   * - kind
     - ``wcs_vrf``
     - ``wcs_top``, own
   * - function logic, with tie cells
     - 10,774
     - 12,482
   * - registers
     - 7,384
     - 2,226
   * - clock gates
     - 27
     - 6
   * - port buffers (``input*``, ``output*``)
     - 1,548
     - 4,268
   * - swap-bus repeaters
     - none
     - 2,381
   * - clock tree cells
     - 1,969
     - 630
   * - hold cells (``hold*``)
     - 8,314
     - 762
   * - other repair buffers
     - 2,688
     - 4,401
   * - logic cells in all
     - 32,704
     - 27,156
   * - taps
     - 4,590
     - 17,716
   * - macros and partitions
     - 8
     - 12
   * - fill and decap cells, not counted
     - 54,984
     - 244,813

Registers are the ``SDF*`` and ``DFF*`` masters (at the top, 2,222 scan flops
and the 4 reset synchronizer flops). Clock tree cells are the ``clkbuf*``,
``clkload*``, ``clkdelay*`` and ``delaybuf*`` cells together with the other
buffers found on the clock nets, which at the top are 12 repair buffers. The
other repair buffers are the ``place*``, ``wire*``, ``load*``, ``rebuffer*``,
``split*`` and ``clone*`` cells. A repair buffer counts as a swap-bus repeater
when it lies on a buffer chain from a partition's ``sw_*`` pin. Function
logic is every cell that keeps a name from synthesis.

The partition came in under its estimate at placement, with 22,208 logic
cells (7,384 of them registers) besides its taps in the ``3_place.odb`` of
partition route 4. The clock tree, the hold repair and the repair on the
routed database then added 10,496 cells, most of them hold cells.

The top's estimate of 18,000 was low. On top route 4 its function logic,
registers and clock gates come to 14,714 cells, but the estimate left out
what the flow adds around them: 4,268 port buffers, 2,381 repeaters on the
swap buses (most of them on those of ``u_vrf0`` and ``u_vrf3``, which cross
the other two partitions), 4,401 other repair buffers (3,899 of them put in
by timing driven global placement), 630 clock tree cells and 762 hold cells.
The top already held 25,962 logic cells after placement and its repair
(``3_6_place_repair_timing.odb``). The estimate is corrected here and the
design is unchanged.

The credit loop and the buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted register by register, a credit spent at the top in cycle n returns
in cycle n+5: the macro at n+1, the top register at n+2, the partition's
input register at n+3, and the entry freed and the credit registered at n+4.
To send a row every cycle the top must therefore hold 5 credits, so
``SWAP_DEPTH`` must be at least 5 (with 4, rows 0 to 3 go in cycles 0 to 3,
row 4 misses its phase and waits to cycle 8, and a context takes about 256
cycles, DR-3). The drain's reservation loop is as long. The pipeline model
(``doc/models.rst``) showed that 5 is not enough either: in an overlapped
swap started in a phase-2 cycle, the drain's read of row 4 takes bank 0 in
the cycle in which fill row 0 arrives, row 0's credit returns a cycle late
and row 5 misses its phase, with no execution traffic at all. So
``SWAP_DEPTH`` must be at least 6.

A row that misses its phase waits up to three more cycles. A second review
of the plan worked a drain against execution that takes all four banks for 2
cycles in every 10: with 6 entries each late row cost a phase, the buffer
filled and reading stopped while the banks were free, so a context needed
about 171 free cycles instead of 128. With 8 entries, the 5-cycle loop and 3
cycles of phase wait are both covered, and the swap moves a row for every
free bank cycle. ``SWAP_DEPTH`` is therefore 8, at the top of the range that
the requirements allow (4 to 8). The cost is 2 x 2 x 256 flops a partition
over 6 entries, about 1,000 scan flops or 400 um2.

RTL freeze
----------

The RTL of both levels is frozen at commit 54c1c00, the last commit that
changed ``rtl/``. The first full pass through routing and sign-off called for
no change to it: its misses lie in the clock trees, the repair and the
layout, not in the logic. Any later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, named in its commit message. The
kit update is taken as an ECO on the frozen design.

Changes since the freeze:

- The context table's ``state``, ``wave`` and ``home`` arrays are packed
  (``rtl/top/wcs_context_table.sv``). Unpacked, synthesis inferred them as
  memories and its memory mapping regrouped and renamed their flip-flops
  (``wave[0][0]`` to ``wave[0][47]`` for eight contexts), and sign-off's
  register comparison of the top with the RTL (``rtl``) then left 37 RTL
  registers without a partner and 1,025 next states unproved
  (``runs/first-pass.rst``). The behaviour is the same; the bench passes.
- The context table keeps each context's layout, and the fill engine reads
  row r in the phase of the bank that the drain used (commit d816b59). A
  context re-homed by MAP_ENTRY, or restored after a core reset under
  another home, filled with its quarters rotated: row (r, q) came back as
  the drained row (r, (q + d) mod 4), d being the new home minus the
  draining SIMD. Bench test ``rehome``.
- Each context refuses MAP_ENTRY writes for 4,095 cycles after its drain or
  fill ends (commit d816b59). A write that software based on a
  shadow read taken before a drain started could land on the context after
  the drain saved it and overwrite the saved wave without any error. Bench
  test ``map_race``.

- The swap store's row counts and macro address registers are packed arrays
  (commit 731cf3a, ``runs/wcs_top-route-12.rst``). As unpacked arrays,
  synthesis named their bits after pairs of elements (bit 0 of row count 2
  as ``drain_row[1][0]``), and the register comparison of the final netlist
  with the RTL paired 27 registers and 20 macro inputs wrongly. The
  behaviour is the same.

These changes are top logic only, so the partition's layout stands and the
top is laid out again from synthesis; the kit-update ECO then runs on the
new top as on the old one.

Kit update
----------

After the frozen design closes, a script builds an updated copy of the
platform under ``build/``: XOR, XNOR, majority, full-adder and half-adder
cells of every Vt are removed from use, and M2 to M7 capacitance per unit
length rises by 10% in the layer RC and the extraction rules. The ECO maps
each banned cell to allowed gates in place, repairs timing with the new
capacitance and routes incrementally, changing at most 5% of instances and
moving no macro or port.

An XOR2 or XNOR2 becomes one AO22 on both polarities of its inputs, each
complement taken from an inverter within 20 um or from a new one. At the
top, where the context table's comparators hold most of the 556 banned
cells, the choice of each complement reads the frozen top's timing with the
updated rules. A comparator bit reaches its gates at the end of a buffer
branch of 20 to 40 loads with edges of about 200 ps, so a complement taken
from an inverter there, shared by many new gates, or from a new inverter
beside the gate, came 110 to 170 ps after its input and broke paths that had
about 100 ps. A cell under 120 ps of setup slack therefore takes a NAND2 and
an OA21 (XOR2) or a NOR2 and an AO21 (XNOR2), which read the inputs as they
are, unless both of its inputs have an existing complement in time; so does
any cell with no complement of either input. A complement is in time if it
comes later than its input by no more than the cell's slack less 60 ps,
with each new load on its driver counted against that. A new inverter is an
INVx3 beside the buffer that drives the branch, or an INVx1 beside the cell
on any other net (``runs/wcs_top-eco-7.rst``).

Like the frozen flow, each level's ECO then repairs once more on its routed
and extracted result, with the updated rules, and routes again. The ECO keeps
the frozen clock tree, so a register clock pin over 72 ps at SS cannot have
its driver sized up. Instead the register is moved toward its leaf driver,
to within 10 um. On release 1.0's partition ECO that round took setup from
-7.4 to +4.2 ps, the pins over the slew limit from 5 to none and the worst
register clock pin at TT from 62.2 to 46.6 ps, for 1.30% of the instances
changed in all (``runs/wcs_vrf-eco-3.rst``).

On the top's ECO the round also buffers the drivers of long first nets
before its repair (``flow/common/pin_buffer.tcl``): a partition's output
reaches the top through the view's clock-to-output arc, which grows by about
2 ps a fF at SS, and one drain pin whose net to its first buffer the second
route had lengthened from 13.6 to 24.5 fF lost 51 ps. Each partition output
pin under 40 ps of setup and each logic cell on a setup path under the
round's 15 ps margin whose nearest load lies over 40 um away gets a BUFx12f
at the pin. A net that the slew step gives one strong buffer at its driver
takes a repeater halfway as well where its farthest load lies over 120 um
away. On the trials of ``runs/wcs_top-eco-4.rst`` the top ECO's setup went
from -29.4 ps to between +1.4 and -17.6 ps and its slew pins to none, for
4.86% of the instances changed in all; what is left is the wire delay of a
few long drain nets that each second route lays anew.

The top's ECO therefore ends with a step on the finished route that changes
no wire (``flow/common/route_vt.tcl``). Cells of another threshold voltage
have the same outline and pins, so the step swaps data cells on paths under
8 ps, and the drivers of data pins over the slew limit, to faster ones, and
then gives a store macro whose write data still misses 8 ps a later capture
edge: the buffer that drives its clock pin alone
goes from LVT to RVT (about 8 ps later at SS, 4 ps at FF), where the macro's
own launched paths keep 8 ps of setup and its inputs 5 ps of hold at FF. On
the trial of ``runs/wcs_top-eco-5.rst`` it swapped five data cells and the
clock buffers of both bank 3 macros, and took setup from -17.6 to +3.2 ps
with hold at +7.0 ps at FF. The resizer's swaps take up the wires of the
nets on a swapped cell, so the step makes its swaps again on a fresh copy
of the route and checks that every wire is kept. The clean run of release 1.2
built the same database, and the top's ECO reads SIGNOFF PASS there
(``runs/clean-pass-6.rst``).

The ECO's review, the timing of the structures that the requirements name
as the update's risk (the bank-to-operand crossbar, the request fanout to
the bank SRAMs, the swap crossbars) before and after the update, is in the
design review (section Kit-update ECO review), taken from flat timing of
release 1.0's frozen and ECO databases.
