wcs_vrf clock tree, exploration 2: why the routed tree spreads
==============================================================

Partition route 4 (``runs/wcs_vrf-route-4.rst``) signs off with its port
registers up to 95.8 ps from the mean clock arrival at SS (limit 45.45 ps) and
six register clock pins over 60 ps at TT. Its tree stage had estimated a
spread of 92 ps at SS over all 7,384 registers; routed and extracted, the
spread is about 270 ps. This record finds where the difference comes from. No
change to the committed flow followed from it yet.

Layers of the routed clock nets
-------------------------------

Written from ``final/6_final.odb`` of route 4 as DEF and summed by layer (um),
with nets that drive a register's CLK pin counted as leaf nets:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - M2
     - M3
     - M4
     - M5
     - M6
   * - leaf
     - 949
     - 3,865
     - 4,276
     - 870
     - 222
     - 673
   * - between tree cells
     - 219
     - 25
     - 172
     - 2,472
     - 4,141
     - 1,412

The global router keeps the clock layers (M4 and up, the platform's
``MIN_CLK_ROUTING_LAYER``) only for nets between tree cells; leaf nets route
on the signal layers, and ``set_routing_layers -clock`` changes nothing for
them. A global route with that setting added gave the same demand on every
layer as the stock one, and was stopped. The top's routed tree (top route 3)
shows the same split: its 255 leaf nets are 85% on M2 and M3.

Extracted resistance and capacitance
------------------------------------

From ``final/6_final.spef`` against the routed length of each clock net: the
186 clock nets over 20 um (9.3 mm in all) carry 48.5 ohm/um of wire and via
resistance, and a fit over 1,011 clock nets gives 0.336 fF/um of wire
capacitance. The tree stage estimates clock wires at M5's values
(``set_wire_rc -clock -layer M5``: 19 ohm/um, 0.17 fF/um), so the tree is
built for an RC product about five times smaller than extraction gives. The
platform's own clock estimate (51 ohm/um, 0.14 fF/um) has the resistance but
under half the capacitance. The top's routed clock nets read 40.9 ohm/um and
0.24 fF/um.

Worst tree nets of route 4 at SS, extracted (wire delay from the driver's
output to its sinks, ps)::

  net                                                   fanout  driver in  cell  wire min  wire max
  clknet_2_1_0_u_operand_out.g_bus[2].u_gate_o.gated_clk      8      352.8  39.5       2.3      83.6
  clknet_leaf_3_clk                                           3      196.6  60.3       2.5      70.5
  clknet_2_3_0_u_operand_out.g_bus[0].u_gate_o.gated_clk     10      325.8  34.7       8.9      67.8
  clknet_leaf_36_u_swap_out.out_clk                           4      410.7  41.7       0.9      67.1
  clknet_2_2__leaf_clk_regs                                  13      259.9  42.0       2.6      61.0

``clknet_leaf_3_clk`` is 104 um long for an HPWL of 49 um, with 4,056 ohm and
34.9 fF extracted.

The tree built for the extracted values
---------------------------------------

The tree stage was run again from route 4's placement (``3_place.odb``,
a variant of its own; 8 threads for the committed flags, 4 for the others) with ``set_wire_rc -clock -resistance 0.0485
-capacitance 0.336`` and the committed balancing (``cts_finish.tcl``). Its
report, on placement parasitics with the same clock estimate (ps, SS):

.. list-table::
   :header-rows: 1

   * - tree settings
     - registers min / mean / max
     - spread
     - I registers spread
     - O registers spread
     - setup / hold WNS at SS
   * - committed (M5 estimate), route 4's tree
     - 299.0 / 345.5 / 390.7
     - 91.8
     - 43.6
     - 67.6
     - +21.4 / +8.7 (hold at FF +4.0)
   * - extracted estimate, committed flags
     - 427.7 / 561.7 / 680.5
     - 252.8
     - 138.8
     - 162.3
     - -60.4 / -35.2 (hold at FF -83.3)
   * - the same with ``-balance_levels``
     - 427.7 / 561.7 / 680.5
     - 252.8
     - 138.8
     - 162.3
     - -60.4 / -35.2
   * - ``-sink_clustering_max_diameter 30 -distance_between_buffers 40``
     - 391.3 / 510.1 / 585.5
     - 194.1
     - 173.8
     - 137.5
     - -13.0 / -44.9
   * - ``-sink_clustering_size 10 -sink_clustering_max_diameter 20 -distance_between_buffers 30``
     - 414.1 / 535.7 / 651.5
     - 237.4
     - 153.8
     - 156.0
     - -44.4 / -35.0
   * - ``-sink_clustering_max_diameter 30 -distance_between_buffers 20``
     - 423.9 / 516.8 / 602.1
     - 178.2
     - 154.1
     - 118.7
     - -21.8 / +0.9

Once the builder sees the wire values that extraction gives, its own estimate
spreads as far as route 4's routed tree did (178 to 253 ps against about 270
routed). So the estimate explains why the stage reported 92 ps, but a truer
estimate alone does not make a tighter tree: the builder's clustering and
buffering leave that spread at these wire values. The root net carries the 27
clock gates with an average sink wire of 180 um, and each gate's subtree
(about 300 registers) spans the partition, with average sink wires of about
100 um (``CTS-0101`` in the stage's log).

What this calls for: a clock structure of the project's own for the
partition (a trunk on M5 and M6 from the clock pin to the gates placed near
its middle, each gate's registers on short leaf nets), built with the
extracted wire values and judged on the routed, extracted tree; and leaf
nets kept short, since the router puts them on M2 and M3. Not done in this
pass.
