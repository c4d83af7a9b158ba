# Clock tree construction, shared by the partition and the top

# ORFS sources the clock tree hooks inside a procedure, so what these
# procedures share is global.
set ::tree_block [ord::get_db_block]
set ::tree_dbu [$::tree_block getDbUnitsPerMicron]

proc tree_um {value} {
  return [expr {double($value) / $::tree_dbu}]
}

proc tree_dbu {value} {
  return [expr {round($value * $::tree_dbu)}]
}

# Median split along the wider side, until every group is small and tight.
# Items are {object x y}.
proc tree_split {items max_size max_span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_size && $width + $height <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_split [lrange $sorted 0 $half-1] $max_size $max_span] \
                 [tree_split [lrange $sorted $half end] $max_size $max_span]]
}

# Delay model of the trunk
# Elmore delay of a wire of l um into a buffer input, in ps with kohm and fF,
# and a buffer's delay as an intrinsic part and a drive resistance into its
# load. Only the differences between branches matter here.
set ::wire_r 0.0203
set ::wire_c 0.189
set ::buffer_input 2.26
set ::buffer_drive 0.2

proc tree_elmore {length load} {
  return [expr {$::wire_r * $length * ($::wire_c * $length / 2.0 + $load)}]
}

proc tree_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]
}

# A tap buffer in the middle of a group of leaf drivers. Every node of the
# tree is {kind x y delay members}, with delay from its buffer's input to the
# latest clock pin below it.
proc tree_tap {items} {
  lassign [tree_centre $items] x y
  set latest 0.0
  set wire 0.0
  set load 0.0
  foreach item $items {
    lassign $item iterm item_x item_y delay input
    set length [expr {abs($item_x - $x) + abs($item_y - $y)}]
    set wire [expr {$wire + $length}]
    set load [expr {$load + $input}]
    set latest [expr {max($latest, $delay + [tree_elmore $length $input])}]
  }
  set delay [expr {$::buffer_drive * ($::wire_c * $wire + $load) + $latest}]
  return [list tap $x $y $delay $items]
}

# Median split of the taps to a fixed depth, so that every tap is the same
# number of trunk stages from the root; a branch that runs out of taps early
# goes on through single buffers. A node is placed on the line between its two
# children where their delays meet, which is the middle when they are equal.
proc tree_trunk {taps depth} {
  if {$depth == 0} {
    return [lindex $taps 0]
  }
  if {[llength $taps] == 1} {
    set child [tree_trunk $taps [expr {$depth - 1}]]
    lassign $child - x y delay
    set delay [expr {$::buffer_drive * (2 * $::buffer_input) + $delay}]
    return [list node $x $y $delay [list $child]]
  }
  set xs [lmap tap $taps {lindex $tap 1}]
  set ys [lmap tap $taps {lindex $tap 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $taps]
  set half [expr {[llength $sorted] / 2}]
  set low [tree_trunk [lrange $sorted 0 $half-1] [expr {$depth - 1}]]
  set high [tree_trunk [lrange $sorted $half end] [expr {$depth - 1}]]
  lassign $low - low_x low_y low_delay
  lassign $high - high_x high_y high_delay
  set length [expr {abs($high_x - $low_x) + abs($high_y - $low_y)}]
  if {$length < 0.1} {
    set share 0.5
  } else {
    set to_low [expr {$length / 2.0 + ($high_delay - $low_delay) / \
                      (2.0 * $::wire_r * ($::wire_c * $length / 2.0 + $::buffer_input))}]
    set share [expr {min(1.0, max(0.0, $to_low / $length))}]
  }
  set x [expr {$low_x + $share * ($high_x - $low_x)}]
  set y [expr {$low_y + $share * ($high_y - $low_y)}]
  set latest [expr {max($low_delay + [tree_elmore [expr {$share * $length}] $::buffer_input], \
                        $high_delay + [tree_elmore [expr {(1.0 - $share) * $length}] $::buffer_input])}]
  set delay [expr {$::buffer_drive * ($::wire_c * $length + 2 * $::buffer_input) + $latest}]
  return [list node $x $y $delay [list $low $high]]
}

proc tree_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[tree_dbu $x] - $width / 2}] [expr {[tree_dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
}

proc tree_new_net {name} {
  set net [odb::dbNet_create $::tree_block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at x y, driving a new net of the given name
proc tree_buffer {master name x y} {
  set inst [odb::dbInst_create $::tree_block $master $name]
  tree_place $inst $x $y
  [$inst findITerm Y] connect [tree_new_net ${name}_net]
  return $inst
}

# Delay of a leaf driver into its cluster, in the trunk's model: drive into
# the wire and pins, then the wire to the farthest pin.
proc tree_leaf_delay {x y cluster pin_load} {
  set wire 0.0
  set farthest 0.0
  foreach item $cluster {
    set length [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    set wire [expr {$wire + $length}]
    set farthest [expr {max($farthest, $length)}]
  }
  set load [expr {$::wire_c * 0.6 * $wire + $pin_load * [llength $cluster]}]
  return [expr {0.6 * $load + $::wire_r * $farthest * $::wire_c * $farthest / 2.0}]
}

proc tree_pin_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm [tree_um $x] [tree_um $y]]
}

# Leaf drivers for register, clock gate and SRAM clock pins, as items
# {input_iterm x y delay input_cap} for the taps. Each clock gate is copied
# once for every cluster of its registers, with the same enables; ungated
# registers get a buffer for each cluster, and each SRAM a buffer beside its
# pin. Masters come from ::tree_gate_master, ::tree_leaf_master and
# ::tree_sram_master.
proc tree_leaves {registers gates srams leaf_size leaf_span} {
  set leaves {}

  # Clock gates
  set clones 0
  foreach gate $gates {
    set gate_name [$gate getName]
    set enable [[$gate findITerm ENA] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [tree_pin_item $iterm]
      }
    }
    set clusters [tree_split $sinks $leaf_size $leaf_span]
    set index 0
    foreach cluster $clusters {
      lassign [tree_centre $cluster] x y
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $::tree_gate_master
        set net $gated_net
      } else {
        set copy [odb::dbInst_create $::tree_block $::tree_gate_master ${gate_name}_copy$index]
        [$copy findITerm ENA] connect $enable
        set net [tree_new_net ${gate_name}_copy${index}_gclk]
        [$copy findITerm GCLK] connect $net
        foreach item $cluster {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      # The test enable comes from the scan enable buffer that already serves
      # the cluster's own flops. Left on the gate's net, 16 copies spread over
      # the partition gave it a 1.6 ns edge.
      set test_enable [[$gate findITerm SE] getNet]
      foreach item $cluster {
        set flop_enable [[[lindex $item 0] getInst] findITerm SE]
        if {$flop_enable ne "NULL"} {
          set test_enable [$flop_enable getNet]
          break
        }
      }
      [$copy findITerm SE] disconnect
      [$copy findITerm SE] connect $test_enable
      [$copy findITerm CLK] disconnect
      tree_place $copy $x $y
      lappend leaves [list [$copy findITerm CLK] $x $y [tree_leaf_delay $x $y $cluster 0.46] 2.13]
      incr index
    }
  }
  puts "clock_tree: [llength $gates] clock gates, $clones copies added"

  # Ungated registers
  set index 0
  foreach cluster [tree_split $registers $leaf_size $leaf_span] {
    lassign [tree_centre $cluster] x y
    set buffer [tree_buffer $::tree_leaf_master clk_leaf_$index $x $y]
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    lappend leaves [list [$buffer findITerm A] $x $y [tree_leaf_delay $x $y $cluster 0.46] 1.16]
    incr index
  }
  puts "clock_tree: $index leaf buffers for the ungated registers"

  # SRAMs
  set index 0
  foreach pair [tree_split $srams 1 0.0] {
    lassign [tree_centre $pair] x y
    set buffer [tree_buffer $::tree_sram_master clk_sram_$index $x $y]
    foreach item $pair {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    lappend leaves [list [$buffer findITerm A] $x $y [tree_leaf_delay $x $y $pair 25.0] 2.26]
    incr index
  }
  puts "clock_tree: $index SRAM clock buffers"
  return $leaves
}

# Taps over the leaf drivers and a binary trunk above them, built as cells
# (::tree_tap_master, ::tree_trunk_master). Returns the trunk's first buffer,
# whose input is left open.
proc tree_taps_and_trunk {leaves tap_size tap_span} {
  set taps [lmap group [tree_split $leaves $tap_size $tap_span] {tree_tap $group}]
  set depth [expr {int(ceil(log([llength $taps]) / log(2)))}]
  set ::tree_trunk_node [tree_trunk $taps $depth]
  set ::tree_taps 0
  set ::tree_trunk_buffers 0
  set top [tree_build $::tree_trunk_node clk_trunk]
  puts "clock_tree: trunk of depth $depth, $::tree_trunk_buffers trunk buffers, $::tree_taps taps"
  return $top
}

proc tree_build {node name} {
  lassign $node kind x y delay members
  if {$kind eq "tap"} {
    set buffer [tree_buffer $::tree_tap_master clk_tap_$::tree_taps $x $y]
    incr ::tree_taps
    foreach item $members {
      [lindex $item 0] connect [[$buffer findITerm Y] getNet]
    }
    return $buffer
  }
  set buffer [tree_buffer $::tree_trunk_master $name $x $y]
  incr ::tree_trunk_buffers
  foreach child $members suffix [lrange {0 1} 0 [llength $members]-1] {
    set child_buffer [tree_build $child ${name}_$suffix]
    [$child_buffer findITerm A] connect [[$buffer findITerm Y] getNet]
  }
  return $buffer
}
