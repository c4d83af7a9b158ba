# wcs_vrf clock tree

# The tree is built here rather than by the tree builder. Every clock pin gets
# the same number of stages: a root buffer at the clk pin, a binary trunk whose
# every buffer sits midway between its two children, tap buffers, and a leaf
# driver (a clock gate or a buffer) beside each small cluster of clock pins.
# Each of the 27 clock gates drives one 256-bit row register whose bits lie
# all over the partition, so the gate is cloned once for every cluster of its
# registers, with the same enables.

set db [ord::get_db]
set block [ord::get_db_block]
set ::vrf_clock_tree_dir [file dirname [info script]]
source [file join $::vrf_clock_tree_dir .. common clock_tree_procs.tcl]

# Wire model of the clock nets
# The trunk and tap nets route on M4 to M6 and the leaf nets on M2 and M3.
# The trunk is balanced by timing it with M4's values, which lie between those
# layers' and match the global route of the tree best; leaf nets are kept short
# enough that their larger resistance (48.5 ohm/um and 0.336 fF/um extracted on
# route 4, runs/wcs_vrf-cts-explore-2.rst) matters little.
set_wire_rc -clock -layer M4

# Sizes
set leaf_size 24
set leaf_span 32.0
set tap_size 16
# Taps span at most 40 um. At 60 um the worst tap net (13 gate copies over
# 46 um, 3.1 kohm and 21.4 fF extracted) gave two gate clock pins 99.4 ps at
# SS on the frozen partition and 105.1 ps after the kit update's 10% more wire
# capacitance, against the 100 ps limit; the next worst gate pin read 64.4 ps.
# On that placement 40 um makes 82 taps from 72, still within the trunk's
# depth of 7, and the widest tap spans 39 um.
set tap_span 40.0
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
# The trunk drives two buffer inputs a stage, so BUFx12f serves; with BUFx16f
# the static IR drop in the middle of bank 3's channel came to 1.01% at a
# trunk buffer (clock tree 1).
set ::tree_trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::tree_tap_master [$db findMaster BUFx16f_ASAP7_75t_L]
# Ungated clusters get BUFx6f: with BUFx4f one of them reached 61.8 ps at its
# register clock pins at TT, over sign-off's 60 ps (clock tree 3).
set ::tree_leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set ::tree_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set ::tree_sram_master [$db findMaster BUFx12f_ASAP7_75t_L]

# Clock pins on the port's net
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set registers {}
set srams {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend srams [tree_pin_item $iterm]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers [tree_pin_item $iterm]
  }
}
puts [format "clock_tree: %d registers, %d SRAMs and %d clock gates on %s" \
  [llength $registers] [llength $srams] [llength $gates] [$clock_net getName]]

# Leaf drivers, taps and trunk
# Each of the 27 clock gates drives one 256-bit row register whose bits lie all
# over the partition, so it is copied to each cluster of its registers.
set leaves [tree_leaves $registers $gates $srams $leaf_size $leaf_span]
set top [tree_taps_and_trunk $leaves $tap_size $tap_span]

# Root buffer beside the clk pin
# The port then drives one buffer input and a few um of wire.
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set root_x [tree_um [$pin_box xCenter]]
set root_y [expr {[tree_um [$pin_box yMin]] - 3.0}]
set root [odb::dbInst_create $block $root_master clk_root]
tree_place $root $root_x $root_y
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect [tree_new_net clk_root_net]

# Repeaters from the root to the trunk
# The trunk's first buffer sits in the middle of the partition, about 130 um
# from the pin, and that one net gave the trunk's input a 106 ps edge. It is
# cut every 60 um at most.
lassign $::tree_trunk_node - top_x top_y
set length [expr {abs($top_x - $root_x) + abs($top_y - $root_y)}]
set pieces [expr {int(ceil($length / 60.0))}]
set driver $root
for {set piece 1} {$piece < $pieces} {incr piece} {
  set share [expr {double($piece) / $pieces}]
  set repeater [tree_buffer $root_master clk_root_$piece \
    [expr {$root_x + $share * ($top_x - $root_x)}] [expr {$root_y + $share * ($top_y - $root_y)}]]
  [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
  set driver $repeater
}
[$top findITerm A] connect [[$driver findITerm Y] getNet]
puts "clock_tree: root at the pin and [expr {$pieces - 1}] repeaters over [format %.0f $length] um to the trunk"

# Power pins of the new cells, then legal places
global_connect
detailed_placement

# Balance by measurement, with the clock wire model above
source [file join $::vrf_clock_tree_dir .. common clock_balance.tcl]
tree_balance 3 placement 0.7 1
estimate_parasitics -placement
