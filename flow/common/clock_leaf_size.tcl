# Clock leaf drivers sized up where a register clock pin's edge is slow, as extracted

# Sign-off holds register clock pins to 60 ps at TT, which the repair round
# does not time. On partition variant treefinal7 one pin read 79.1 ps at SS
# and 61.8 ps at TT, behind a gate copy (ICGx4) whose two registers lay 25 um
# apart on 17 fF of routed wire. The driver of every register clock pin over
# ROUTE_REPAIR_CLOCK_LEAF_SLEW (ps, slow corner) takes the next size of its
# kind, once. The drivers are found on the extracted values before the repair
# and sized after it, because a cell swapped before insert_buffer leaves the
# estimator inconsistent (EST-0104).
proc clock_leaf_find {} {
  global leaf_next leaf_drivers
  set leaf_limit $::env(ROUTE_REPAIR_CLOCK_LEAF_SLEW)
  set leaf_sizes {
    ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
    BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  }
  set leaf_next [dict create]
  foreach {kind} {ICG BUF} {
    set chain [lsearch -all -inline -glob $leaf_sizes "${kind}x*"]
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      dict set leaf_next [lindex $chain $i] [lindex $chain [expr {$i + 1}]]
    }
  }

  set leaf_drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $leaf_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set leaf_drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  }
}

proc clock_leaf_apply {} {
  global leaf_next leaf_drivers
  set leaf_sized 0
  set leaf_kept 0
  foreach cell_name [dict keys $leaf_drivers] {
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z]+x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour] || ![dict exists $leaf_next $size]} {
      incr leaf_kept
      puts "clock_leaf_size: $cell_name ($master) has no larger size of its kind"
      continue
    }
    set new_master [dict get $leaf_next $size]_$flavour
    if {![llength [get_lib_cells -quiet $new_master]]} {
      incr leaf_kept
      puts "clock_leaf_size: no cell $new_master for $cell_name"
      continue
    }
    replace_cell $cell $new_master
    incr leaf_sized
    puts [format "clock_leaf_size: %s %s -> %s (%.1f ps at a register clock pin)" $cell_name $master $new_master \
      [dict get $leaf_drivers $cell_name]]
  }
  puts "clock_leaf_size: $leaf_sized clock leaf drivers sized up, $leaf_kept left as they were"
}

# Clock sinks moved toward their leaf driver, where the clock tree is frozen
# In the ECO the tree keeps its cells, so a slow register clock pin cannot be
# mended by a larger driver. On the release 1.0 partition's ECO one pin read
# 62.2 ps at TT behind the largest gate copy (ICGx5), whose two registers lay
# 25 um apart on one row. Each register clock pin over
# ROUTE_REPAIR_CLOCK_SINK_SLEW (ps, slow corner) has its register moved along
# the line to its driver until it lies within ROUTE_REPAIR_CLOCK_SINK_REACH
# (um) of it; the legalisation that follows places it.
proc clock_sink_find {} {
  global sink_moves
  set sink_limit $::env(ROUTE_REPAIR_CLOCK_SINK_SLEW)
  set sink_moves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $sink_limit} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    dict set sink_moves [sta::sta_to_db_inst [get_cells -of_objects $pin]] \
      [list [sta::sta_to_db_inst [get_cells -of_objects $driver]] $slew]
  }
}

proc clock_sink_pull {} {
  global sink_moves
  set block [ord::get_db_block]
  set reach [expr {$::env(ROUTE_REPAIR_CLOCK_SINK_REACH) * [$block getDbUnitsPerMicron]}]
  set moved {}
  dict for {sink_inst entry} $sink_moves {
    lassign $entry driver_inst slew
    set sink [$sink_inst getName]
    set driver [$driver_inst getName]
    lassign [$sink_inst getLocation] sink_x sink_y
    lassign [$driver_inst getLocation] driver_x driver_y
    set dx [expr {$sink_x - $driver_x}]
    set dy [expr {$sink_y - $driver_y}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $reach} {
      puts [format "clock_sink_pull: %s already within reach of %s (%.1f ps)" $sink $driver $slew]
      continue
    }
    set scale [expr {$reach / $distance}]
    set new_x [expr {round($driver_x + $dx * $scale)}]
    set new_y [expr {round($driver_y + $dy * $scale)}]
    $sink_inst setLocation $new_x $new_y
    lappend moved $sink_inst
    puts [format "clock_sink_pull: %s moved %.1f um toward %s (%.1f ps at its clock pin)" $sink \
      [expr {($distance - $reach) / [$block getDbUnitsPerMicron]}] $driver $slew]
  }
  puts "clock_sink_pull: [llength $moved] registers moved"
  return $moved
}
