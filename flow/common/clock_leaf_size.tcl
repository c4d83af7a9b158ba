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
