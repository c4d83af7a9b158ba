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
# Paths from the input ports may take a larger margin: on partition variant
# treefinal7 west inputs that the round had left at up to +5 ps read -3.7 ps
# at FF at sign-off, after the second route.
if {[info exists ::env(ROUTE_REPAIR_HOLD_PAD_MARGIN)] && $::env(ROUTE_REPAIR_HOLD_PAD_MARGIN) ne ""} {
  set hold_pad_margin $::env(ROUTE_REPAIR_HOLD_PAD_MARGIN)
}
set setup_pad_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Endpoints, most setup slack first
# The path ends are read out before the first change, which invalidates them.
# Every hold miss is taken, and the paths from the input ports under the
# margin. Each search's pins are read out before any other timing query,
# which frees its path ends.
set names {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  lappend names [get_full_name [$path_end pin]]
}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $hold_pad_margin] {
  lappend names [get_full_name [$path_end pin]]
}
set endpoints [dict create]
foreach name $names {
  dict set endpoints $name [get_property [get_pins $name] slack_max]
}
set endpoints [lsort -real -decreasing -index 1 -stride 2 $endpoints]
set endpoints [lmap {name slack} $endpoints {list $name $slack}]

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
set block_cell [expr {[info exists ::env(ROUTE_REPAIR_HOLD_PAD_BLOCK_CELL)] ? $::env(ROUTE_REPAIR_HOLD_PAD_BLOCK_CELL) : ""}]
if {$block_cell ne "" && ![llength [get_lib_cells -quiet $block_cell]]} {
  error "hold_pad: no cell $block_cell in the libraries"
}
set block_cost [dict create]
set block_cells 0
set block_skipped 0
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
    # A pin with no setup check (a scan input in func) reads INF, and INF
    # less INF stops expr, so a cell is measured on a pin that has one.
    set after [get_property $pin slack_max]
    if {![dict exists $measured $cell] && $setup < 1e20 && $after < 1e20} {
      set gain [expr {[get_property $pin slack_min] - $hold}]
      set cost [expr {$setup - $after}]
      dict set measured $cell [list $gain $cost]
      puts [format "hold_pad: one %s gains %.1f ps of hold and costs %.1f ps of setup" $cell $gain $cost]
    }
  }
  # A pin of a partition gets a strong last cell in front of it, where it
  # was padded: a BUFx2 pad drives the partition's internal input load with
  # a 224 ps edge against the view's 148 ps limit (top route 7), while a
  # BUFx4f as the last cell left no partition pin over it (top route 8).
  if {$count > 0 && $block_cell ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[dict exists $block_cost cost]} {
      set fits [expr {$setup - [dict get $block_cost cost] >= $setup_pad_margin}]
    } else {
      set fits [expr {$setup >= $setup_pad_margin + 60.0}]
    }
    if {$fits} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
      insert_buffer -buffer_cell $block_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_pad_drive -net_name hold_pad_drive_net
      incr cells
      incr block_cells
      if {![dict exists $block_cost cost] && $setup < 1e20 && [get_property $pin slack_max] < 1e20} {
        dict set block_cost cost [expr {$setup - [get_property $pin slack_max]}]
        puts [format "hold_pad: one %s in front of a partition pin gains %.1f ps of hold and costs %.1f ps of setup" \
          $block_cell [expr {[get_property $pin slack_min] - $hold}] [dict get $block_cost cost]]
      }
    } else {
      incr block_skipped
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
if {$block_cell ne ""} {
  puts "hold_pad: $block_cells partition pins driven by a $block_cell, $block_skipped padded partition pins left on their pad for setup"
}
