# Hold misses that the repair leaves, padded at the endpoint

# The resizer leaves some hold misses whose path runs from an input port
# through the port buffer alone into a register or a partition pin (wb_data
# into u_vrf1 at -48 ps on top route 6, with 300 ps of setup to spare).
# Such an endpoint gets delay cells in front of its pin until its hold slack
# clears the margin, where setup keeps its own margin after them. Each cell of
# ROUTE_REPAIR_HOLD_PAD_CELLS, smallest first, is measured on its first use
# (hold gained, setup lost), and an endpoint takes the smallest cell that
# covers what it lacks, or the largest, again, until it does.
set pad_cells $::env(ROUTE_REPAIR_HOLD_PAD_CELLS)
foreach cell $pad_cells {
  if {![llength [get_lib_cells -quiet $cell]]} {
    error "hold_pad: no cell $cell in the libraries"
  }
}
set hold_pad_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set setup_pad_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Endpoints, most setup slack first
# The path ends are read out before the first change, which invalidates them.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set pin [$path_end pin]
  lappend endpoints [list [get_full_name $pin] [get_property $pin slack_max]]
}
set endpoints [lsort -real -decreasing -index 1 $endpoints]

# Cell for a hold shortfall: the smallest measured one that covers it, else
# the next one not yet measured, else the largest
proc hold_pad_choice {cells measured lack} {
  foreach cell $cells {
    if {![dict exists $measured $cell]} {
      return $cell
    }
    if {[lindex [dict get $measured $cell] 0] >= $lack} {
      return $cell
    }
  }
  return [lindex $cells end]
}

set measured [dict create]
set padded 0
set cells 0
set left 0
foreach endpoint $endpoints {
  set pin [get_pins [lindex $endpoint 0]]
  set count 0
  while {$count < 8} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $hold_pad_margin} break
    set cell [hold_pad_choice $pad_cells $measured [expr {$hold_pad_margin - $hold}]]
    if {[dict exists $measured $cell]} {
      if {$setup - [lindex [dict get $measured $cell] 1] < $setup_pad_margin} break
    } elseif {$setup < $setup_pad_margin + 150.0} {
      break
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pad -net_name hold_pad_net
    incr count
    incr cells
    if {![dict exists $measured $cell]} {
      set gain [expr {[get_property $pin slack_min] - $hold}]
      set cost [expr {$setup - [get_property $pin slack_max]}]
      dict set measured $cell [list $gain $cost]
      puts [format "hold_pad: one %s gains %.1f ps of hold and costs %.1f ps of setup" $cell $gain $cost]
    }
  }
  if {$count > 0} {
    incr padded
  }
  if {[get_property $pin slack_min] < 0} {
    incr left
  }
}
puts "hold_pad: $cells delay cells in front of $padded endpoints, $left of [llength $endpoints] endpoints still miss hold"
