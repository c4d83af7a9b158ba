Shallow clock trees for wcs_vrf and wcs_top
===========================================

Today each partition clocks its registers through a root buffer, repeaters
to the middle, a seven-level binary trunk, taps and leaf drivers, and its
registers sit 380.8 ps behind ``clk`` at SS with the late derate (233.3 ps at
FF). At the top the own registers and the store SRAMs wait behind a chain of
BUFx6f that stands in for the partitions' insertion, so the store SRAMs are
clocked 789.9 ps after the top's ``clk`` at SS. This study times a shallower
structure for both levels on the floorplans as built, before anything in the
flow changes, and derives the budgets of each stage.

In the partition, a four-way H-tree of five stages from a ``clk`` pin in the
middle of the north face reaches 243.9 ps at SS and 159.5 ps at FF with SLVT
tree buffers, and 276.2 ps and 169.7 ps with LVT ones. At the top, a ``clk``
entry on the west edge at the height of the hub, equal two-stage branches to
the four partitions, and an own register tree built from the partitions' stages
behind a copy of a branch keep the top's registers within 1.3 ps of the
partitions' at both corners. A BUFx6f chain in the same place leaves them
11.2 ps apart at FF once SS is balanced. The parent then sees the core
registers 404.3 ps behind the top's ``clk`` at SS and 273.5 ps at FF.

Method
------

Every figure comes from OpenSTA 3.1.0 (``sta -threads 1``) on netlists and
SPEF that the scripts in ``flow/study/clock`` write. Its ``run_all.sh`` runs them all in
order, one OpenSTA process at a time, in about eight minutes. The tables
below name the script and its results file. The results files (in
``flow/study/clock/results``) are written by those scripts and committed with
them, and the netlists, SPEF and logs go to ``build/clock-study``.

The floorplans are those of ``flow/wcs_vrf/macros.tcl``,
``flow/wcs_top/floorplan.tcl`` and ``flow/wcs_top/macros.tcl`` with the
values of their ``config.mk``, on the outlines of the README
(``floorplan.py``, ``results/floorplan.txt``). In the partition the macro row
stands from y = 12.96 to 96.96 um, the four bank channels are centred at
x = 48.51, 103.97, 159.37 and 214.83 um, and their axis is x = 131.67 um.
With the 2 um macro halo, 14,426 um2 are free: the bands north and south of
the row, the four channels, the decode region on the west and the operand
region on the east. The gaps between bank pairs close under the halos, so no
cell can stand on the axis inside the row.

The partition's leaf drivers are 839 points on a 4.0 um grid over the free
area, every sixteenth a BUFx6f and the rest ICGx4 copies, with a BUFx12f
beside each SRAM clock pin. Each leaf driver clocks 9 SDFHx1 on a 3 x 3 grid
of 8 um pitch. That is the partition's average of 8.8 registers per leaf
driver (7,384 over 839) over the flow's 32 um half-perimeter, because every
gate copy's registers are spread across the partition. The model holds 7,551
registers. We count as port registers all those west of the bank row, east of
it and in the north band (3,708 in the model, 3,410 in the design). The top's
middle region gets 253 leaf drivers in the same way (2,226 registers at 8.8 a
driver) and a leaf buffer at each store SRAM pin.

Each net is written as a distributed RC line with one pi section for every
5 um, and every pin gets a via stack of one cut a level up to the net's layer
(setRC.tcl's via values). Tap nets and leaf nets are routed as a single-trunk
comb, the nets between tree levels as matched-length H routes (shorter legs
get the difference as a serpentine), and the top's branches as explicit runs.
Both corners carry the SDC's derate (0.95 early, 1.05 late on cells and nets),
as the project's clock report times them, and ``clk`` is driven by a BUFx2.
Insertion is the late rise arrival at a pin less the arrival at the ``clk``
port, which is how the clock report counts it, so the port's driving cell is
inside (9.1 ps at SS to the root's input). SS is 0.63 V and 100 C, FF 0.77 V
and 0 C.

Today's partition structure was rebuilt in the same way to check the model:
a BUFx16f root 3 um below a pin placed 130 um from the trunk, two BUFx16f
repeaters, a seven-level median-split trunk of BUFx12f with each buffer midway
between its children, 75 BUFx16f taps of up to 16 leaf drivers within 60 um,
and the same leaves. It reads 402.4 ps at SS and 242.1 ps at FF against the
recorded 380.8 and 233.3 ps, 5.7% and 3.8% high, with an FF/SS ratio of 0.602
against 0.613 (``budget.py``). That model has no balancing moves, which would
only add delay. The figures below are therefore somewhat pessimistic in
absolute terms, and their corner ratios are close to the built tree's.

Wire values
-----------

The wire values come from ``setRC.tcl`` and from ``rcx_patterns.rules``
(``wire_rc.py``, ``results/wire_rc.txt``). We read each rule line as spacing,
coupling to one neighbour and the ground term of one side, in pF/um. A wire
with a neighbour on each side at minimum spacing ("dense") then carries
2 (cc + fr), and an isolated wire 2 fr. The setRC capacitances lie between
the two for M2 to M6 and just under the isolated value for M7.

=====  ==========  ==========  ==========  ==========  ==========
layer  setRC R     setRC C     rules R     dense C     isolated C
       (ohm/um)    (fF/um)     (ohm/um)    (fF/um)     (fF/um)
=====  ==========  ==========  ==========  ==========  ==========
M2     46.2        0.185       29.7        0.229       0.137
M3     36.3        0.154       31.3        0.241       0.135
M4     20.3        0.189       18.0        0.263       0.158
M5     19.3        0.172       19.0        0.263       0.152
M6     11.9        0.176       11.9        0.252       0.143
M7     12.5        0.147       12.5        0.266       0.152
=====  ==========  ==========  ==========  ==========  ==========

The values used are:

- Leaf nets (M2 and M3) take 48.5 ohm/um and 0.336 fF/um in both sets. That
  is the extracted clock-net average of partition route 4
  (``runs/wcs_vrf-cts-explore-2.rst``), which already holds the vias.
- Trunk nets (M5 vertical, M6 horizontal) and the top's crossings (M7) take
  setRC's values, because they put the rebuilt tree closest to the recorded
  one. The dense rule values are run as a bound ("dense" below).
- Twice the width and spacing (M5, M6 and M7 "wide") halves the resistance.
  The rules hold one width per layer, so the capacitance stays at the layer's
  value (setRC's, or the dense one in the bound).

Note that setRC gives M4 20.3 ohm/um, close to M5's 19.3. The 51.4 ohm/um
(0.145 fF/um) figure is the platform's generic clock estimate
(``set_wire_rc -clock``), not a layer value.

Trunk stages
------------

A buffer drives 1, 2 or 4 branches of M6, each its own wire from the driver
and each ending at the input of a buffer like itself. Three such stages are
chained and the middle one is timed, so its input edge is a stage's. Delay is
from the buffer's input to the far end's input, slew at that input, setRC
values, late derate (``stage_sweep.py``, ``results/stage_sweep.txt``, and the
dense set in ``results/stage_sweep_dense.txt``). Reach is the longest branch,
in steps of 10 um, whose far end stays within 100 ps at SS.

=======  ====  ==  =====  =====  =====  =====  =====  =====  =======  =====  =====  =====
cell     Vt    br  SS 30  SS 60  SS100  SS140  FF 60  FF100  slew100  reach  reach  reach
                                                              (SS)     M6     M5     M6 den
=======  ====  ==  =====  =====  =====  =====  =====  =====  =======  =====  =====  =====
BUFx12f  LVT   1   23.5   31.3   43.4   57.6   20.0   29.3   48.6     160    130    130
BUFx12f  LVT   2   29.8   41.0   55.8   72.4   24.3   34.8   68.0     130    110    100
BUFx12f  LVT   4   41.4   58.1   80.4   103.9  32.7   46.0   111.2    80     80     60
BUFx16f  LVT   1   25.5   33.0   45.2   59.5   21.8   31.4   46.2     170    130    140
BUFx16f  LVT   2   30.8   41.2   55.5   71.8   25.5   36.2   61.4     140    120    110
BUFx16f  LVT   4   40.8   55.8   76.0   97.1   33.1   46.1   95.1     100    90     70
BUFx24   LVT   1   30.1   37.3   49.5   64.6   25.1   35.0   44.0     170    130    140
BUFx24   LVT   2   34.3   44.0   58.3   75.0   28.6   39.6   57.6     150    120    120
BUFx24   LVT   4   42.6   56.6   75.9   95.3   35.7   48.7   83.7     110    100    90
BUFx12f  SLVT  1   19.9   26.5   36.8   49.4   18.3   27.0   46.4     160    130    130
BUFx12f  SLVT  2   24.9   33.9   46.5   61.1   22.0   31.9   63.4     140    120    110
BUFx12f  SLVT  4   33.8   47.6   66.4   86.1   29.5   41.9   101.6    90     90     70
BUFx16f  SLVT  1   21.9   28.4   38.9   51.5   20.2   29.0   44.5     170    130    140
BUFx16f  SLVT  2   26.1   34.6   46.8   61.3   23.4   33.3   58.1     150    120    120
BUFx16f  SLVT  4   33.8   46.3   63.3   81.2   30.0   42.0   87.9     110    100    80
BUFx24   SLVT  1   26.2   32.6   43.4   56.5   23.7   32.7   43.6     170    130    140
BUFx24   SLVT  2   29.7   38.0   50.2   64.8   26.8   36.8   55.4     150    120    120
BUFx24   SLVT  4   36.3   48.0   64.0   81.0   32.9   44.7   79.2     120    100    90
=======  ====  ==  =====  =====  =====  =====  =====  =====  =======  =====  =====  =====

Delays are in ps and lengths in um. On M6 the FF/SS ratio of a stage runs
from about 0.56 (short, four branches) to 0.78 (long, SLVT), because the
wire's RC is the same at both corners while the cells speed up. BUFx24 buys
10 um of reach over BUFx16f on two and four branches and none on one. M5's
higher resistance costs 30 to 40 um of reach on one branch.

Leaf stage
----------

Each leaf driver sits 15 um from a BUFx16f tap that drives twelve other ICGx4
inputs. Delay runs from the driver's input to its register clock pins
(``leaf_stage.py``, ``results/leaf_stage.txt``). Clusters span 16 x 16 um
except "tight" (12 x 12 um).

=========  =======  ====  =======  =======  ========  ========  ========
driver     cluster  regs  SS mean  FF mean  pins SS   pins TT   pins FF
=========  =======  ====  =======  =======  ========  ========  ========
ICGx4      full     24    81.5     42.6     123.1     83.2      62.8
ICGx4      tight    24    71.7     37.7     101.3     68.3      51.4
ICGx4      sixteen  16    76.4     39.7     111.5     75.1      56.1
ICGx4      twelve   12    66.3     34.8     88.8      59.7      44.8
ICGx4      mean     9     64.3     33.6     84.4      56.6      42.3
BUFx6f     full     24    61.2     32.5     85.7      59.1      45.8
BUFx6f     mean     9     49.4     26.2     59.0      40.5      31.1
ICGx8DC    full     24    49.6     26.3     65.6      45.7      35.6
BUFx12f    SRAM     1     39.5     22.2     27.7      20.1      16.2
BUFx4f     SRAM     1     62.2     31.8     64.4      42.9      31.6
=========  =======  ====  =======  =======  ========  ========  ========

The leaf is the largest single stage. At the extracted leaf wire values an
ICGx4 meets 60 ps at TT with at most about 12 registers over the full 32 um
span (59.7 ps), and the flow's limit of 24 registers reaches 83.2 ps at TT and
123.1 ps at SS. On today's tree the repair round sizes up the driver of any
register clock pin over 72 ps at SS. A new tree should cap gated clusters at
12 registers within 32 um, or keep 24 only on BUFx6f leaves. The ICGx8DC leaf
is 24 to 32 ps faster, but its clock input is 5.7 fF against the ICGx4's
2.1 fF in the SS library (see the partition options). A BUFx4f in front of a
store SRAM matches an ICGx4 with the mean cluster (62.2 against 64.3 ps at SS,
31.8 against 33.6 ps at FF), where a BUFx12f would clock the SRAM about 25 ps
early.

Partition tree
--------------

The proposed tree moves the partition's ``clk`` pin to x = 131.67 um on the
north face, the axis of the four channels. The pin placer now puts it anywhere
on that face (``flow/wcs_vrf/pins.tcl``), so it needs a place of its own. A BUFx24 root 3 um below the pin
drives a matched H route in the north band, at twice M6's width and spacing,
to four heads. The free area is split at the median in x twice into four
strips, each around one bank channel with the decode region in the first and
the operand region in the last. The heads stand at the north end of the
strips, at (20.8, 100.5), (103.9, 100.5), (166.4, 100.5) and (245.4, 100.5)
um. Each head drives four quads over wide M5 and M6, each quad four taps, and
each tap its 13.2 leaf drivers on average. Every clock pin is five cells from
the port: root, head, quad, tap and leaf driver. The last two levels split
their group along its wider side, and each node stands at the middle of its
group, moved to the nearest free place. The figures are from
``partition_tree.py`` (``results/partition_tree.txt`` and, for the dense set,
``results/partition_tree_dense.txt``), the table from ``budget.py``
(``results/budget.txt``).

================  =====  =======  =======  =====  =======  ========  =======  =======  =====
option            depth  SS mean  FF mean  FF/SS  SS skew  ports SS  slew SS  TT pins  SS mean
                                                                                        (dense)
================  =====  =======  =======  =====  =======  ========  =======  =======  =====
today, rebuilt    12     402.4    242.1    0.602  67.4     32.0      84.4     56.6     445.8
H-tree, LVT       5      276.2    169.7    0.614  57.7     22.6      84.5     56.6     313.2
H-tree, SLVT      5      243.9    159.5    0.654  55.2     20.4      84.4     56.6     275.2
SLVT, matched     5      258.5    171.7    0.664  42.3     18.5      84.4     56.6     294.7
LVT, repeater     6      296.6    184.2    0.621  58.7     23.3      84.4     56.6     333.4
SLVT, ICGx8DC     5      244.1    162.8    0.667  56.7     26.1      150.6    40.9     274.9
================  =====  =======  =======  =====  =======  ========  =======  =======  =====

Depth counts the cells from the port to a register. SS skew is the spread of
all registers, "ports SS" the largest distance of a port register from the
port registers' mean, "slew SS" the worst clock-path slew at any tree pin,
and "TT pins" the worst register clock pin at TT, all in ps. The H-tree
options put only the leaf drivers in LVT.

The skew that the geometry alone gives, with no balancing, is 55.2 ps at SS
(42.2 ps at FF) for the SLVT tree. Routing every net from the heads and every
net from the quads to its level's longest length ("matched") brings it to
42.3 ps and costs 14.6 ps of insertion. The rest comes from the tap and leaf
nets, which reach up to 65 and 22 um where a group straddles a band and a
channel. The repeater option keeps the head nets at M6's own width and adds a
repeater in the middle of each strip instead. The ICGx8DC option triples the
taps' load and reaches 150.6 ps at the leaf drivers' inputs, so it fails the
slew limit.

Stage by stage, SLVT H-tree, setRC values (``budget.py``):

=======  =====  ======================  ================  =========  ========  ========  =====  =======
stage    count  cell                    wire              reach um   SS delay  FF delay  FF/SS  SS slew
                                                          mean/max                              at input
=======  =====  ======================  ================  =========  ========  ========  =====  =======
port     1      BUFx2 driving cell      M5                3          9.1       5.2       0.58   21.8
root     1      BUFx24_SL               M5, M6 wide       120/120    50.6      36.6      0.72   21.8
head     4      BUFx16f_SL              M5, M6 wide       105/115    53.4      37.9      0.71   70.6
quad     16     BUFx16f_SL              M5, M6            33/64      37.9      25.5      0.67   79.9
tap      64     BUFx16f_SL              M5, M6            19/65      35.7      23.9      0.67   57.3
leaf     847    ICGx4, BUFx6f, BUFx12f  M2/M3             16/22      57.2      30.3      0.53   72.6
total                                                                243.9     159.5     0.65
=======  =====  ======================  ================  =========  ========  ========  =====  =======

Each delay runs from the mean arrival at one level's inputs to the next
level's (the registers for the leaf). Against the targets, the SLVT tree
meets 250 ps at SS (243.9), the 60 ps register spread (55.2), the 45.45 ps
port window (20.4), the 100 ps slew limit (84.4) and 60 ps at TT (56.6) with
setRC's values. With the dense values it reads 275.2 ps and 109.4 ps of slew
at a quad input, so the head nets would need the strip repeater there. The
LVT tree misses 250 ps by 26.2 ps. Today's structure, rebuilt, spends 12 cells
and 402.4 ps.

Top tree
--------

The four partition pins lie on x = 139.67 um (8 um of strip plus the new
partition pin), at y = 113.94 (``u_vrf0``, in the channel), 234.36
(``u_vrf1``), 519.75 (``u_vrf2``) and 640.17 um (``u_vrf3``, in the channel).
The hub stands on that line in the middle of the middle region, at
(139.67, 377.06) um, in the band between the two store rows. The ``clk``
entry is placed on the west edge at the hub's height, where the band is free
of macros and of the partitions' port pins. Today ``flow/wcs_top/pins.tcl``
puts the clocks on the north face, so this too is a pin change. A BUFx16f root and one repeater
run 66.3 um each on M6 to a third BUFx16f at the hub, which drives five hub
drivers: one for each partition and one for the top's own tree
(``top_tree.py``, ``results/top_tree.txt``).

Each branch is the same: a hub driver, 140.7 um of wide M7 to a BUFx16f just
inside the middle region's edge, and 122.4 um more to the pin. For the outer
partitions that second run crosses the inner partition on wide M7. For the
inner ones it is a loop of wide M6 in the band at the middle region's edge.
The partitions' register means lie within 2.7 ps of each other at SS and
2.0 ps at FF (``u_vrf0`` 402.9 and 272.5 ps, ``u_vrf2`` 405.6 and 274.5 ps).

The delay in front of the top's own tree is a copy of a branch: a hub
driver, 140.7 um of wide M7, a BUFx16f and 115.4 um of wide M7 with the
partition's 3 um entry. The tree itself has the partition's stages over the
middle region (BUFx24_SL root, BUFx16f_SL heads, quads and taps, ICGx4 and
BUFx6f leaves, a BUFx4f at each store SRAM). Its first two levels run
vertically on wide M7. The second run of the copy is the trim. Runs at 0 and
-40 um measured 0.185 ps/um at SS and 0.143 ps/um at FF, and -7.0 um balances
SS.

========================  ========================  ======  ======  =======  =======
stage                     wire to the next stage    SS at   FF at   SS step  FF step
========================  ========================  ======  ======  =======  =======
spine 0, BUFx16f          M6 66.3 um                9.6     5.5     29.1     19.9
spine 1, BUFx16f          M6 66.3 um                38.7    25.3    29.9     21.4
spine 2, BUFx16f          to the hub drivers        68.6    46.7    25.3     17.3
hub driver, BUFx16f       M7 wide 140.7 um          93.8    64.0    33.9     25.0
edge repeater, BUFx16f    M7 wide 122.4 um, 3 um    127.8   88.9    36.5     26.2
                          M5
``u_vrf0`` root           the partition's tree      164.3   115.1   238.6    157.4
``u_vrf0`` registers                                402.9   272.5
hub driver, BUFx16f       M7 wide 140.7 um          94.3    64.5    34.0     25.1
copy repeater, BUFx16f    M7 wide 115.4 um, 3 um    128.3   89.5    35.7     25.3
                          M5
top root, BUFx24          M6, M7 wide, 142 um       164.0   114.9   59.5     44.5
heads, BUFx16f            M6, M7 wide, 94 um        223.5   159.4   51.8     34.6
quads, BUFx16f            M6, M5, 45 um             275.2   193.9   40.4     27.3
taps, BUFx16f             M6, M5, 29 um             315.7   221.2   30.4     20.2
leaf drivers              M2/M3                     346.1   241.5   58.2     30.8
top registers                                       404.3   272.3
========================  ========================  ======  ======  =======  =======

Arrivals are from the top's ``clk`` port in ps, means over each level, and
lengths after the tree cells are mean reaches (``budget.py``). In place the
partition's tree takes 238.6 ps at SS and 157.4 ps at FF from its root's
input.

The tracking table compares what stands in front of the top's tree.
"Element" is the delay from the own hub driver's input to the own tree's
input, "branch" the same for ``u_vrf0``, and "top - part." the top registers'
mean less the partitions'. The window is the range of the partitions' port
registers, the top's registers and the store SRAMs about the mean of all
32,481 core registers, in ps (``budget.py``).

=============================  =============  =======  ======  ============  ==============  ==============
front of the top tree          element SS/FF  element  branch  top - part.   window SS       window FF
                                              FF/SS    FF/SS   SS / FF
=============================  =============  =======  ======  ============  ==============  ==============
branch copy, trim -7.0 um      69.7 / 50.4    0.723    0.726   -0.1 / -1.3   -25.7 .. +17.6  -16.3 .. +13.8
3 BUFx6f                       73.5 / 44.2    0.601    0.726   -1.8 / -11.2  -26.0 .. +17.7  -25.1 .. +14.5
binary LVT own tree, no chain  19.6 / 13.1    0.669    0.726   +39.1 / +1.1  -28.4 .. +62.8  -18.0 .. +20.7
today's partitions, 7 BUFx6f   148.0 / 85.6   0.579    0.672   -3.0 / -13.2  -33.3 .. +32.5  -31.2 .. +21.8
=============================  =============  =======  ======  ============  ==============  ==============

The branch copy has the branch's own corner ratio (0.723 against 0.726), so
balancing it at SS leaves 1.3 ps at FF. Three BUFx6f give the same delay at
SS but fall to 0.601 of it at FF, and leave the top's registers 11.2 ps early
there. That is the chain's shortfall on only 73.5 ps of delay. In today's
arrangement the chain stands in for much of the partitions' insertion. On
today's partitions, rebuilt, with a binary own tree and the entry on the north
face, 7 BUFx6f (148.0 ps at SS) give -3.0 ps at SS and -13.2 ps at FF, with a
0.579 ratio against the branch's 0.672. A binary LVT own tree behind the new partitions, with no chain at all,
is already 39.1 ps late at SS and 1.1 ps late at FF, so no chain length puts
it within the window at both corners. With the dense values the copy gives 0.0
and -2.8 ps and four BUFx6f give +4.2 and -11.6 ps
(``results/top_tree_dense.txt``).

With the branch copy every group is within 25 ps of the core mean at FF. At
SS the top's registers (-24.4 .. +15.4 ps) and the store SRAMs
(-5.4 .. +10.7 ps) are within it, and the outer partitions' earliest port
registers lie 25.7 ps early. Those port registers span 40.5 ps and their mean
lies 5.6 ps below the core mean (398.7 against 404.3 ps), so they fit once the
partition's own balance brings that mean up to the core mean. The worst
clock-path slew at the top is 87.2 ps at SS, at the inputs of the own tree's
heads. With the dense values it reads 123.3 ps there, so that root net would
need a repeater level.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
     - from
   * - partition, mean register from ``clk`` (SLVT H-tree, BUFx2 at the port)
     - 243.9
     - 159.5
     - ``partition_tree.py``
   * - partition in place, mean register from its root's input
     - 238.6
     - 157.4
     - ``top_tree.py``
   * - top ``clk`` to a partition's root input
     - 164.3
     - 115.1
     - ``top_tree.py``
   * - top ``clk`` to the own tree's root input
     - 164.0
     - 114.9
     - ``top_tree.py``
   * - top ``clk`` to the mean core register (west entry, branch copy)
     - 404.3
     - 273.5
     - ``top_tree.py``
   * - the same with the entry on the north face, spine as today's
     - 465.3
     - 315.8
     - ``top_tree.py``

Every core register is ten cells from the top's ``clk``: five at the top
(root, spine repeater, hub buffer, hub driver, and the edge repeater or its
copy) and five in its own tree, against the twelve of today's partition tree
alone.

The parent must balance the top's ``clk`` as a sink whose registers lie
404.3 ps behind it at SS and 273.5 ps at FF (ratio 0.676), with the late
derate. The west entry saves 60.9 ps at SS and 42.3 ps at FF against an entry
on the north face with a spine laid as today's over ``u_vrf3`` and
``u_vrf2``.

Not modelled
------------

- Coupling between nets and any on-chip variation beyond the flat 5% derate.
- Real placement. The leaf drivers and registers stand on a uniform grid over
  the free area, where the design packs the swap buffers into the north band
  and the operand registers into the east region. Detours around congestion
  are not modelled either, and routes are single-trunk combs and matched H
  routes at their nominal lengths.
- Balancing moves, sizing and trims inside either tree. The skews are what the
  geometry gives.
- Wide wires are modelled by halving the resistance. The kit's width tables
  for M5 to M7 list the minimum width and then five times it, so whether a
  twice-width rule is legal on M5 and M6 was not checked (the top already
  routes such nets on M7).
- Clock gate enable timing and the scan mode. Every ICGx4 passes the clock.
- Hold at FF with the early derate, IR drop and power of the added wide wire,
  the SLVT share and the store SRAMs' own timing beyond their clock pins.
- The top's ring clock and the registers beyond the partitions.
- Extraction of any real route. All figures rest on the wire values above,
  checked only through today's rebuilt tree.
