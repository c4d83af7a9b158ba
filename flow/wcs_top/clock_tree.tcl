# wcs_top clock tree

# The core tree is built here, from the floorplan, before the tree builder
# runs; the builder then makes only the ring clock's tree. A root buffer at
# the clk pin drives a spine down over u_vrf3 and u_vrf2 on M7 to a hub in the
# middle of the middle region. From the hub, each partition's clock pin gets a
# branch of the same number of buffers, and the top's own registers, gates and
# store SRAMs get a tree like the partition's (leaf drivers, taps, a balanced
# trunk) behind a delay chain. The chain is as long as the partitions' own
# insertion delay, taken from their views, so that the top's registers and the
# partitions' registers are clocked together. Registers that the placer put
# beyond a partition get a leaf buffer of their own, fed over the partitions
# from the trunk level whose delay matches the way.

set db [ord::get_db]
set block [ord::get_db_block]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. common clock_tree_procs.tcl]
source [file join $flow_dir clock_procs.tcl]
source [file join $flow_dir crossing_procs.tcl]

# Wire model as in the partition. The spine and the branches run on M7, with
# about 60% of M4's resistance, and are trimmed again on the global route.
set_wire_rc -clock -layer M4

# Sizes and cells
set leaf_size 24
set leaf_span 32.0
set tap_size 16
set tap_span 60.0
set ::tree_trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::tree_tap_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::tree_leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set ::tree_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set ::tree_sram_master [$db findMaster BUFx12f_ASAP7_75t_L]
set spine_master [$db findMaster BUFx16f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set chain_master [$db findMaster BUFx6f_ASAP7_75t_L]
set trim_cell BUFx6f_ASAP7_75t_L
set branch_stages 3
set spine_step 75.0

# Bands of the core, and the middle region as the tallest of them
set bands [top_free_bands]
set middle 0
for {set band 1} {$band < [llength $bands]} {incr band} {
  lassign [lindex $bands $band] bottom top
  lassign [lindex $bands $middle] middle_bottom middle_top
  if {$top - $bottom > $middle_top - $middle_bottom} {
    set middle $band
  }
}
lassign [lindex $bands $middle] middle_bottom middle_top

# Clock pins on the port's net
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set registers {}
set srams {}
set gates {}
set partitions {}
set outlying [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [tree_pin_item $iterm] - x y
  set band [top_band_of $bands [tree_dbu $x] [tree_dbu $y]]
  if {[$master getName] eq "wcs_vrf"} {
    lappend partitions $iterm
  } elseif {[$master isBlock]} {
    lappend srams [tree_pin_item $iterm]
  } elseif {[string match ICG* [$master getName]]} {
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      lassign [$sink getAvgXY] - sink_x sink_y
      if {[$sink isInputSignal] && [top_band_of $bands $sink_x $sink_y] != $middle} {
        error "[[$sink getInst] getName], behind clock gate [$inst getName], lies outside the middle region"
      }
    }
    lappend gates $inst
  } elseif {$band == $middle} {
    lappend registers [tree_pin_item $iterm]
  } else {
    dict lappend outlying $band [tree_pin_item $iterm]
  }
}
if {[llength $partitions] != 4} {
  error "expected 4 partition clock pins on [$clock_net getName], found [llength $partitions]"
}
puts [format "clock_tree: %d registers, %d SRAMs, %d clock gates and %d partitions on %s, %d registers beyond the partitions" \
  [llength $registers] [llength $srams] [llength $gates] [llength $partitions] [$clock_net getName] \
  [llength [concat {*}[dict values $outlying]]]]

# Register tree in the middle region
set leaves [tree_leaves $registers $gates $srams $leaf_size $leaf_span]
set trunk [tree_taps_and_trunk $leaves $tap_size $tap_span]
lassign $::tree_trunk_node - trunk_x trunk_y

# Buffers on a line, for the spine, branches and chain
# Each new buffer drives the next; returns the last.
proc top_line {master name driver points} {
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [tree_buffer $master ${name}_[incr index] $x $y]
    [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
    set driver $buffer
  }
  return $driver
}

# Points strictly between two points, evenly spaced
proc top_between {from to count} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {double($i) / ($count + 1)}]
    lappend points [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
  }
  return $points
}

# Root and spine
# The partition clock pins lie on one vertical line, and the hub sits on it
# in the middle of the middle region, so that the branches to u_vrf1 and u_vrf2
# are alike, and so are those to u_vrf0 and u_vrf3.
set pin_x [tree_um [lindex [[lindex $partitions 0] getAvgXY] 1]]
set hub [list $pin_x [expr {[tree_um [expr {$middle_bottom + $middle_top}]] / 2.0}]]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set root_x [tree_um [$pin_box xCenter]]
set root_y [expr {[tree_um [$pin_box yMin]] - 3.0}]
set root [tree_buffer $spine_master clk_root $root_x $root_y]
[$root findITerm A] connect $clock_net
set root_band [top_band_of $bands [tree_dbu $root_x] [tree_dbu $root_y]]
set points {}
foreach site [lreverse [top_crossing_sites $bands $root_band $middle [tree_dbu [lindex $hub 0]]]] {
  lassign $site band x y
  if {$band == $root_band} continue
  lappend points [list [tree_um $x] [tree_um $y]]
}
set last [lindex $points end]
set length [expr {abs([lindex $last 1] - [lindex $hub 1])}]
lappend points {*}[top_between $last $hub [expr {int(ceil($length / $spine_step)) - 1}]] $hub
set hub_buffer [top_line $spine_master clk_spine $root $points]
puts "clock_tree: root at the pin, spine of [llength $points] buffers to the hub at [format {%.1f %.1f} {*}$hub]"

# One driver at the hub for each branch and for the chain, so that the spine's
# last net stays a few microns long. With one driver for all five, the ends of
# that net reached 111 ps of slew at SS (top route 7).
proc top_hub_driver {name} {
  lassign $::top_hub x y
  set driver [tree_buffer $::top_hub_master clk_hub_$name $x $y]
  [$driver findITerm A] connect [[$::top_hub_buffer findITerm Y] getNet]
  return $driver
}
set ::top_hub $hub
set ::top_hub_buffer $hub_buffer
set ::top_hub_master $spine_master

# Partition branches
# Each branch has the same number of buffers: the sites on either side of a
# partition that it crosses, the pin's driver beside the pin (in the channel
# for u_vrf0 and u_vrf3), and evenly spaced buffers from the hub for the rest.
foreach iterm $partitions {
  set partition [[$iterm getInst] getName]
  lassign [tree_pin_item $iterm] - x y
  set band [top_band_of $bands [tree_dbu $x] [tree_dbu $y]]
  set sites {}
  foreach site [lreverse [top_crossing_sites $bands $middle $band [tree_dbu $x]]] {
    lappend sites [list [tree_um [lindex $site 1]] [tree_um [lindex $site 2]]]
  }
  if {$band == $middle} {
    set sites [list [list $x [expr {$y > [lindex $hub 1] ? $y - 2.0 : $y + 2.0}]]]
  }
  if {[llength $sites] > $branch_stages} {
    error "the branch to $partition needs [llength $sites] buffers, more than $branch_stages"
  }
  set points [concat [top_between $hub [lindex $sites 0] [expr {$branch_stages - [llength $sites]}]] $sites]
  set driver [top_line $branch_master clk_branch_$partition [top_hub_driver $partition] $points]
  $iterm disconnect
  $iterm connect [[$driver findITerm Y] getNet]
}

# Registers beyond the partitions, a leaf buffer for each band. They are fed
# once the chain is set, below.
set outlying_leaves {}
dict for {band items} $outlying {
  lassign [tree_centre $items] x y
  set leaf [tree_buffer $::tree_leaf_master clkbuf_band$band $x $y]
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect [[$leaf findITerm Y] getNet]
  }
  lappend outlying_leaves [list $band $leaf]
}

# Delay chain from the hub to the trunk, rebuilt for each length tried. Its
# buffers go along the way from the hub, first across and then up or down.
proc top_chain {count} {
  set old {}
  foreach inst [$::tree_block getInsts] {
    if {[string match clk_chain_* [$inst getName]]} {
      lappend old $inst
    }
  }
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  lassign $::top_hub hub_x hub_y
  set across [expr {abs($::top_trunk_x - $hub_x)}]
  set along [expr {$across + abs($::top_trunk_y - $hub_y)}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set walk [expr {$along * $i / ($count + 1.0)}]
    if {$walk <= $across} {
      lappend points [list [expr {$hub_x + ($::top_trunk_x > $hub_x ? $walk : -$walk)}] $hub_y]
    } else {
      set rest [expr {$walk - $across}]
      lappend points [list $::top_trunk_x [expr {$hub_y + ($::top_trunk_y > $hub_y ? $rest : -$rest)}]]
    }
  }
  set input [$::top_trunk findITerm A]
  $input disconnect
  set driver [top_line $::top_chain_master clk_chain $::top_chain_driver $points]
  $input connect [[$driver findITerm Y] getNet]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set ::top_chain_driver [top_hub_driver chain]
set ::top_trunk $trunk
set ::top_trunk_x $trunk_x
set ::top_trunk_y $trunk_y
set ::top_chain_master $chain_master

# Timing with propagated clocks
# The arrival procedures come with the SDC, read with the tree flag set.
top_chain 0
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $flow_dir .. common clock_balance.tcl]
tree_balance 3 placement 0.7 1

set insertion [dict create \
  slow [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_slow.lib] \
  fast [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_fast.lib]]

# Chain length and partition trims
# The chain's step at each corner is measured from a first guess of eight
# buffers. Buffers and wire scale apart between the corners (the partition's
# insertion delay falls to 64% at the fast corner, a clock buffer's delay to
# about 57%), so the chain and the partition trims are chosen together for the
# smallest offset at the worse corner.
set offsets [dict create]
set step [dict create]
foreach corner {slow fast} {
  dict set offsets $corner [top_partition_offsets $insertion $corner]
}
top_chain 8
foreach corner {slow fast} {
  set moved [lmap {partition offset} [top_partition_offsets $insertion $corner] {
    expr {[dict get $offsets $corner $partition] - $offset}
  }]
  dict set step $corner [expr {[tcl::mathop::+ {*}$moved] / [llength $moved] / 8.0}]
  puts "clock_tree: partitions from the top's register mean with no chain ($corner, ps)\
    [top_format_gaps [dict get $offsets $corner]], chain step [format %.1f [dict get $step $corner]] ps"
}
set available [dict create]
foreach partition [dict keys [dict get $offsets slow]] {
  dict set available $partition 0
}
lassign [top_choose_trims $offsets $step $available 0 40] count changes worst
top_chain $count
puts [format "clock_tree: delay chain of %d buffers, partition trims %s, %.1f ps predicted at the worse corner" \
  $count $changes $worst]

set dbu [$block getDbUnitsPerMicron]
dict for {partition change} $changes {
  set pin [get_pins $partition/clk]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
  for {set i 0} {$i < $change} {incr i} {
    insert_buffer -buffer_cell $trim_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay_$partition -net_name clk_$partition
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "clock_tree: partitions from the top's register mean after trims ($corner, ps)\
    [top_format_gaps [top_partition_offsets $insertion $corner]]"
}

# Leaves beyond the partitions
# Each is fed over the partitions, with a buffer in the band on either side of
# each partition crossed, first from the trunk buffer nearest its way out of
# the middle region among those that drive taps, since the way over the
# partitions stands in for a tap. Where that makes the leaf late, the feed
# moves up the trunk and the chain, one buffer at a time, and what is left
# early is trimmed below.
set tap_feeds {}
foreach inst [$block getInsts] {
  if {![string match clk_trunk* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clk_tap_* [[$iterm getInst] getName]]} {
      lappend tap_feeds $inst
      break
    }
  }
}
foreach entry $outlying_leaves {
  lassign $entry band leaf
  lassign [tree_location $leaf] leaf_x leaf_y
  set points {}
  foreach site [lreverse [top_crossing_sites $bands $middle $band [tree_dbu $leaf_x]]] {
    lassign $site site_band x y
    if {$site_band == $band} continue
    lappend points [list [tree_um $x] [tree_um $y]]
  }
  lassign [lindex $points 0] exit_x exit_y
  set feed ""
  foreach inst $tap_feeds {
    lassign [tree_location $inst] x y
    set distance [expr {abs($x - $exit_x) + abs($y - $exit_y)}]
    if {$feed eq "" || $distance < $feed_distance} {
      set feed $inst
      set feed_distance $distance
    }
  }
  set driver [top_line $branch_master clk_band${band} $feed $points]
  [$leaf findITerm A] connect [[$driver findITerm Y] getNet]
}
global_connect
detailed_placement
estimate_parasitics -placement

proc top_leaf_gap {leaf corner} {
  set times {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [top_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
    }
  }
  return [expr {[top_register_mean $corner] - [tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach entry $outlying_leaves {
  lassign $entry band leaf
  set first [$block findInst clk_band${band}_1]
  set feed [[[[$first findITerm A] getNet] getFirstOutput] getInst]
  set moves 0
  while {[set late [expr {-[top_leaf_gap $leaf slow]}]] > [dict get $step slow] / 2} {
    set parent [[[$feed findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![regexp {^clk_(trunk|chain_)} [[$parent getInst] getName]]} break
    set feed [$parent getInst]
    [$first findITerm A] disconnect
    [$first findITerm A] connect [[$feed findITerm Y] getNet]
    estimate_parasitics -placement
    incr moves
  }
  puts [format "clock_tree: [$leaf getName] fed from [$feed getName], %d buffers up from the taps' level, %.1f ps after the register mean (slow)" \
    $moves $late]
}
foreach entry $outlying_leaves {
  lassign $entry band leaf
  set name [$leaf getName]
  set gaps [dict create slow [top_leaf_gap $leaf slow] fast [top_leaf_gap $leaf fast]]
  set trim_count 0
  set best ""
  for {set trims 0} {$trims <= 30} {incr trims} {
    set worst 0.0
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([dict get $gaps $corner] - $trims * [dict get $step $corner]))}]
    }
    if {$best eq "" || $worst < $best - 0.5} {
      set best $worst
      set trim_count $trims
    }
  }
  lassign [$leaf getLocation] x y
  for {set i 0} {$i < $trim_count} {incr i} {
    insert_buffer -buffer_cell $trim_cell -load_pins [list [get_pins $name/A]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay_$name -net_name ${name}_delay
  }
  estimate_parasitics -placement
  puts [format "clock_tree: %s from the register mean %.1f ps (slow) and %.1f ps (fast), then %d buffers: %.1f ps and %.1f ps" \
    $name [expr {-[dict get $gaps slow]}] [expr {-[dict get $gaps fast]}] $trim_count \
    [expr {-[top_leaf_gap $leaf slow]}] [expr {-[top_leaf_gap $leaf fast]}]]
}

# Ring root and spine
# Left to the tree builder, the ring tree's root sat among the ring registers
# in the middle region, on one net of about 380 um from the pin, with a
# 174.7 ps edge at its input (top route 8). The ring clock gets a root at its
# pin and a buffer on each side of every partition on the way down, as the
# core spine, then buffers on to the ring registers' centre, and the builder
# starts from the last of them.
set ring_bterm [$block findBTerm ring_clk]
set ring_port_net [$ring_bterm getNet]
set ring_loads [$ring_port_net getITerms]
set ring_box [[lindex [$ring_bterm getBPins] 0] getBBox]
set ring_x [tree_um [$ring_box xCenter]]
set ring_y [expr {[tree_um [$ring_box yMin]] - 3.0}]
set ring_root [tree_buffer $spine_master ring_root $ring_x $ring_y]
[$ring_root findITerm A] connect $ring_port_net
set ring_band [top_band_of $bands [tree_dbu $ring_x] [tree_dbu $ring_y]]
set points {}
foreach site [lreverse [top_crossing_sites $bands $ring_band $middle [tree_dbu $ring_x]]] {
  lassign $site band x y
  if {$band == $ring_band} continue
  lappend points [list [tree_um $x] [tree_um $y]]
}
# In the middle region the spine goes on to the centre of the ring registers'
# box, in steps of at most spine_step as the core spine does. The tree builder
# moves the driver of the net that it is given to the centre of that net's
# register sinks, so a spine that ended at the region's edge would leave one
# net of about 100 um there, over the SDC's clock slew limit at SS in the
# sign-off parasitics.
set ring_registers {}
foreach iterm $ring_loads {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lassign [tree_pin_item $iterm] - x y
    lappend ring_registers [list $x $y]
  }
}
if {[llength $ring_registers] == 0} {
  error "no ring register on [$ring_port_net getName]"
}
set xs [lmap item $ring_registers {lindex $item 0}]
set ys [lmap item $ring_registers {lindex $item 1}]
set ring_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
set entry [lindex $points end]
set length [expr {abs([lindex $ring_centre 0] - [lindex $entry 0]) + abs([lindex $ring_centre 1] - [lindex $entry 1])}]
lappend points {*}[top_between $entry $ring_centre [expr {int(ceil($length / $spine_step)) - 1}]] $ring_centre
set ring_net [[[top_line $spine_master ring_spine $ring_root $points] findITerm Y] getNet]
foreach iterm $ring_loads {
  $iterm disconnect
  $iterm connect $ring_net
}
puts "clock_tree: ring root at its pin, [llength $points] spine buffers to the ring registers' centre at [format {%.1f %.1f} {*}$ring_centre], [llength $ring_loads] loads moved"

# Wide M7 over the partitions
# A clock net that crosses a partition runs about 117 um on M7 with no place
# for a repeater, and at M7's own width those nets reached 105 to 113 ps of
# slew at SS (top route 7), over the SDC's 100 ps. They are routed at twice
# M7's width and spacing, with the other layers as they are.
set tech [$db getTech]
set wide [odb::dbTechNonDefaultRule_create $block clock_over_partitions]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  set rule [odb::dbTechLayerRule_create $wide $layer]
  set scale [expr {[$layer getName] eq "M7" ? 2 : 1}]
  $rule setWidth [expr {$scale * [$layer getWidth]}]
  $rule setSpacing [expr {$scale * [$layer getSpacing]}]
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  lassign [[$net getFirstOutput] getAvgXY] - x y
  set from [top_band_of $bands $x $y]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    if {[top_band_of $bands $x $y] ne $from} {
      $net setNonDefaultRule $wide
      incr crossing
      break
    }
  }
}
puts "clock_tree: $crossing clock nets that cross a partition at twice M7's width"

# Ring clock
# The tree builder makes the ring clock's tree, and it is given the ring
# clock gates' outputs by name: from the port's net alone it took the one gate
# for a macro and left its 242 registers on the gate's bare output.
set ring_nets [list [$ring_net getName]]
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ring_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat [list -clk_nets $ring_nets] $::env(CTS_ARGS)]
puts "clock_tree: the tree builder gets the ring clock nets $ring_nets"

global_connect
detailed_placement
estimate_parasitics -placement
