# Instances added, removed, swapped or moved between a frozen and an ECO database of one level

set limit 5.0

proc open_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "count_changes: $variable names no database"
  }
  if {![file exists $::env($variable)]} {
    error "count_changes: no database $::env($variable) ($variable)"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "count_changes: $::env($variable) holds no design"
  }
  return [$chip getBlock]
}

# Fill and decap cells are removed and put back around every change, so they
# are counted apart and left out of the share.
proc instances {block} {
  set found {}
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    lassign [$inst getLocation] x y
    dict set found [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$master isBlock]]
  }
  return [list $found $fill]
}

proc ports {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set found [$bterm getName] [lsort $shapes]
  }
  return $found
}

set frozen_block [open_block FROZEN_ODB]
set eco_block [open_block ECO_ODB]
if {[$frozen_block getName] ne [$eco_block getName]} {
  error "count_changes: the databases hold [$frozen_block getName] and [$eco_block getName], not one level"
}
set dbu [$frozen_block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Instances
lassign [instances $frozen_block] frozen frozen_fill
lassign [instances $eco_block] eco eco_fill
set added 0
set removed 0
set swapped 0
set moved 0
set examples {}
dict for {name before} $frozen {
  if {![dict exists $eco $name]} {
    incr removed
    if {[lindex $before 4]} {
      fail "macro $name was removed"
    }
    continue
  }
  set after [dict get $eco $name]
  lassign $before master x y orient macro
  set swap [expr {$master ne [lindex $after 0]}]
  set move [expr {[lrange $before 1 3] ne [lrange $after 1 3]}]
  if {$swap} {
    incr swapped
    if {[dict size $examples] < 5} {
      dict set examples $name "$master to [lindex $after 0]"
    }
  } elseif {$move} {
    incr moved
  }
  if {$macro && ($swap || $move)} {
    fail [format "macro %s changed from %s at %.3f %.3f %s to %s at %.3f %.3f %s" $name \
      $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [lindex $after 0] \
      [expr {double([lindex $after 1]) / $dbu}] [expr {double([lindex $after 2]) / $dbu}] [lindex $after 3]]
  }
}
dict for {name after} $eco {
  if {![dict exists $frozen $name]} {
    incr added
    if {[lindex $after 4]} {
      fail "macro $name was added"
    }
  }
}
set total [dict size $frozen]
set changed [expr {$added + $removed + $swapped + $moved}]
set share [expr {100.0 * $changed / max($total, 1)}]
puts [format "count_changes: %s, %s against %s" [$frozen_block getName] \
  [file tail $::env(ECO_ODB)] [file tail $::env(FROZEN_ODB)]]
puts "count_changes: $total instances frozen and [dict size $eco] after, fill and decap cells $frozen_fill and $eco_fill apart"
puts "count_changes: $added added, $removed removed, $swapped swapped, $moved moved only"
dict for {name change} $examples {
  puts "count_changes: swapped $name, $change"
}
puts [format "count_changes: %d changed, %.2f%% of the level's instances (limit %.0f%%)" $changed $share $limit]
if {$total == 0} {
  fail "the frozen database holds no instance"
}
if {$share > $limit} {
  fail [format "%.2f%% of instances changed, over %.0f%%" $share $limit]
}

# Ports
proc microns {shapes} {
  global dbu
  lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    format "%s %.3f %.3f %.3f %.3f" $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
  }
}

set frozen_ports [ports $frozen_block]
set eco_ports [ports $eco_block]
set port_changes 0
dict for {name shapes} $frozen_ports {
  if {![dict exists $eco_ports $name]} {
    fail "port $name was removed"
    incr port_changes
  } elseif {[dict get $eco_ports $name] ne $shapes} {
    fail "port $name moved from [microns $shapes] to [microns [dict get $eco_ports $name]]"
    incr port_changes
  }
}
dict for {name shapes} $eco_ports {
  if {![dict exists $frozen_ports $name]} {
    fail "port $name was added"
    incr port_changes
  }
}
puts "count_changes: [dict size $frozen_ports] ports, $port_changes changed"

if {[llength $failures]} {
  error "count_changes: [llength $failures] failures"
}
puts "count_changes: within the limit, no macro or port moved"
