# Partition and register trims of the top's core tree, on the current parasitics

# Sourced on the global route (clock_retrim.tcl) and on the extracted first
# route (route_repair.tcl), inside an incremental global route, with the SDC
# read on propagated clocks. The partitions and the top's registers are set
# against each other at both corners by whole buffers in front of each
# partition pin and in front of the register trunk, and each leaf beyond the
# partitions against the register mean by buffers in front of it. The caller
# legalizes the new buffers.
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_cell BUFx6f_ASAP7_75t_L
set stage $::top_trim_stage
if {![info exists ::top_trim_leaves]} {
  set ::top_trim_leaves 1
}
if {![info exists ::top_move_feeds]} {
  set ::top_move_feeds 1
}

set insertion [dict create \
  slow [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_slow.lib] \
  fast [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_fast.lib]]

# Step of one delay buffer at each corner, from the chain
if {[$block findInst clk_chain_1] eq "NULL"} {
  error "no delay chain (clk_chain_1) in front of the register trunk"
}
set step [dict create]
set offsets [dict create]
foreach corner {slow fast} {
  dict set step $corner [expr {[top_pin_arrival [get_pins clk_chain_1/Y] $corner] - [top_pin_arrival [get_pins clk_chain_1/A] $corner]}]
  dict set offsets $corner [top_partition_offsets $insertion $corner]
  puts "clock_trim: partitions from the top's register mean on the $stage ($corner, ps)\
    [top_format_gaps [dict get $offsets $corner]], buffer step [format %.1f [dict get $step $corner]] ps"
}

# Trim buffers already in front of each partition pin
set trims [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkdelay_(u_vrf\d)} [$inst getName] -> partition]} {
    dict lappend trims $partition $inst
  }
}
set available [dict create]
foreach partition [dict keys [dict get $offsets slow]] {
  dict set available $partition [expr {[dict exists $trims $partition] ? [llength [dict get $trims $partition]] : 0}]
}
# Buffers of the chain that may be taken out, nearest the trunk first; the
# chain's first buffer stays, as the measure of the step.
set removable {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_chain_(\d+)$} [$inst getName] -> index] && $index > 1} {
    lappend removable [list $index $inst]
  }
}
set removable [lmap entry [lsort -integer -decreasing -index 0 $removable] {lindex $entry 1}]
foreach inst [$block getInsts] {
  if {[string match clkdelay_core* [$inst getName]]} {
    set removable [linsert $removable 0 $inst]
  }
}
lassign [top_choose_trims $offsets $step $available [expr {-[llength $removable]}] 10] core changes worst
puts [format "clock_trim: %+d core buffers, partition changes %s, worst offset %.1f ps predicted" $core $changes $worst]

# Leaves beyond the partitions
# A leaf fed from the register trunk moves with the core buffers, and one fed
# from the chain or the spine does not. Each is then set against the register
# mean by its own trim buffers alone, as near as it can be at both corners.
set leaf_changes {}
foreach leaf [$block getInsts] {
  if {!$::top_trim_leaves || ![regexp {^clkbuf_band\d+$} [$leaf getName]]} continue
  set name [$leaf getName]
  set moves 0
  set feed $leaf
  while {1} {
    set driver [[[$feed findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set feed [$driver getInst]
    if {[string match clk_trunk* [$feed getName]]} {
      set moves 1
      break
    }
    if {[regexp {^clk_(chain|spine|root)} [$feed getName]]} break
  }
  set gaps [dict create]
  foreach corner {slow fast} {
    set times {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend times [top_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
      }
    }
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [top_register_mean $corner]}]
    dict set gaps $corner [expr {$late - ($moves ? 0 : $core) * [dict get $step $corner]}]
  }
  set delays {}
  set input [[$leaf findITerm A] getNet]
  while {[regexp "^clkdelay_$name" [[[$input getFirstOutput] getInst] getName]]} {
    set delay [[$input getFirstOutput] getInst]
    lappend delays $delay
    set input [[$delay findITerm A] getNet]
  }
  set best ""
  for {set change [expr {-[llength $delays]}]} {$change <= 30} {incr change} {
    set worst 0.0
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([dict get $gaps $corner] + $change * [dict get $step $corner]))}]
    }
    if {$best eq "" || $worst < $best - 0.5} {
      set best $worst
      set best_change $change
    }
  }
  # A leaf still late with its trims gone is fed from higher up the tree, one
  # buffer up for each buffer step that it is late.
  set up 0
  set feed_from ""
  set late [expr {[dict get $gaps slow] + $best_change * [dict get $step slow]}]
  regexp {^clkbuf_band(\d+)$} $name -> band
  set first [$block findInst clk_band${band}_1]
  if {$::top_move_feeds && $late > [dict get $step slow] / 2 && $first ne "NULL"} {
    set feed [[[[$first findITerm A] getNet] getFirstOutput] getInst]
    while {$up < round($late / [dict get $step slow])} {
      set parent [[[$feed findITerm A] getNet] getFirstOutput]
      if {$parent eq "NULL" || ![regexp {^clk_(trunk|chain_)} [[$parent getInst] getName]]} break
      set feed [$parent getInst]
      incr up
    }
    if {$up > 0} {
      set feed_from $feed
    }
  }
  puts [format "clock_trim: %s from the register mean %.1f ps (slow) and %.1f ps (fast) after the core buffers, %+d buffers, fed %d buffers higher" \
    $name [dict get $gaps slow] [dict get $gaps fast] $best_change $up]
  lappend leaf_changes [list $name $best_change $delays $first $feed_from]
}

# Changes
# A delay buffer is taken out by moving its loads to its input net.
proc top_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc top_insert_delay {cell pin name net} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $net
}

# Every insertion comes before the first removal: a cell taken out through
# the database leaves the estimate in a state that insert_buffer refuses
# (EST-0104).
for {set i 0} {$i < $core} {incr i} {
  top_insert_delay $trim_cell [get_pins clk_trunk/A] clkdelay_core clk_core
}
dict for {partition change} $changes {
  for {set i 0} {$i < $change} {incr i} {
    top_insert_delay $trim_cell [get_pins $partition/clk] clkdelay_$partition clk_$partition
  }
}
foreach entry $leaf_changes {
  lassign $entry name change
  for {set i 0} {$i < $change} {incr i} {
    top_insert_delay $trim_cell [get_pins $name/A] clkdelay_$name ${name}_delay
  }
}
foreach inst [lrange $removable 0 [expr {-$core - 1}]] {
  top_remove_buffer $inst
}
dict for {partition change} $changes {
  foreach inst [lrange [expr {[dict exists $trims $partition] ? [dict get $trims $partition] : {}}] 0 [expr {-$change - 1}]] {
    top_remove_buffer $inst
  }
}
foreach entry $leaf_changes {
  lassign $entry name change delays first feed_from
  foreach inst [lrange $delays 0 [expr {-$change - 1}]] {
    top_remove_buffer $inst
  }
  if {$feed_from ne ""} {
    [$first findITerm A] disconnect
    [$first findITerm A] connect [[$feed_from findITerm Y] getNet]
  }
}
