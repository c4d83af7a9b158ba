# Threshold swaps on the detailed route

# The repair round routes every signal net again, and on the top ECO a few
# long drain nets came out of each second route with new delays, so that
# what the round had measured no longer held (runs/wcs_top-eco-4.rst). This
# step works on the finished route and changes no wire: a cell of another
# threshold voltage has the same outline and pins, so the route stays as it
# is.
#
# Data paths under ROUTE_VT_SETUP_MARGIN take faster cells. Then, for each
# macro whose data inputs still miss the margin, the buffer that drives its
# clock pin alone takes a slower cell (useful skew), where the macro's
# launched paths keep the margin and its inputs keep ROUTE_VT_HOLD_MARGIN of
# hold at the fast corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_round.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extracted layout and the sign-off constraints
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route_vt.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
if {[info exists ::env(ROUTE_VT_SDC)] && $::env(ROUTE_VT_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(ROUTE_VT_SDC)
}

proc route_vt_summary {when} {
  puts "route_vt $when: setup WNS [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}
route_vt_summary before

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The resizer's swaps call the global router, which must be started.
global_route -start_incremental

# Data paths
set margin $::env(ROUTE_VT_SETUP_MARGIN)
repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint \
  -skip_last_gasp -verbose
route_vt_summary "data swaps"

# Worst slack of paths through a set of pins, or "" without one
proc route_vt_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc route_vt_ps {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.2f $value]
}

# Same cell at the next slower threshold: L to R
proc route_vt_slower {master} {
  if {![regsub {_L$} $master {_R} slower]} {
    return ""
  }
  set cell [lindex [get_lib_cells -quiet */$slower] 0]
  if {$cell eq ""} {
    return ""
  }
  return $slower
}

# Macro clock drivers
set hold_margin $::env(ROUTE_VT_HOLD_MARGIN)
set swapped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [get_cells -quiet [$inst getName]]
  if {[llength $macro] != 1 || [get_full_name $macro] ne [string map {\\ {}} [$inst getName]]} {
    puts "route_vt: [$inst getName] not found by the timer, left out"
    continue
  }
  set clock_pins {}
  set data_pins {}
  set other_pins {}
  foreach pin [get_pins -of_objects $macro] {
    if {[sta::pin_direction $pin] ne "input"} continue
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      lappend clock_pins $pin
    } elseif {[string match wd_in* $name]} {
      lappend data_pins $pin
    } else {
      lappend other_pins $pin
    }
  }
  if {[llength $clock_pins] != 1 || ![llength $data_pins]} continue
  set setup [route_vt_slack -to $data_pins -path_delay max]
  if {$setup eq "" || $setup >= $margin} continue

  set net [get_nets -of_objects [lindex $clock_pins 0]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} continue
  set driver [get_cells -of_objects [lindex $drivers 0]]
  set master [get_property $driver ref_name]
  set slower [route_vt_slower $master]
  if {$slower eq ""} continue

  replace_cell $driver $slower
  set setup_after [route_vt_slack -to $data_pins -path_delay max]
  set launch_after [route_vt_slack -from $macro -path_delay max]
  set hold_after [route_vt_slack -to [concat $data_pins $other_pins] -path_delay min -corner fast]
  if {($launch_after ne "" && $launch_after < $margin) || ($hold_after ne "" && $hold_after < $hold_margin)
      || $setup_after <= $setup} {
    replace_cell $driver $master
    puts "route_vt: [get_full_name $driver] kept as $master (setup [route_vt_ps $setup_after],\
      launch [route_vt_ps $launch_after], hold [route_vt_ps $hold_after] ps)"
    continue
  }
  incr swapped
  puts "route_vt: [get_full_name $driver] $master -> $slower, [get_full_name $macro] data setup\
    [route_vt_ps $setup] -> [route_vt_ps $setup_after] ps, launch [route_vt_ps $launch_after] ps,\
    hold at the fast corner [route_vt_ps $hold_after] ps"
}
puts "route_vt: $swapped macro clock drivers slowed"
route_vt_summary after
report_checks -path_delay max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators

# Swaps on a fresh copy of the route
# The resizer's swaps took up the wires of every net on a swapped cell (18
# nets without parasitics at sign-off on the first trial), so the same swaps
# are made again on the routed database as read from disk, where a plain
# master swap keeps every wire.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master} {
    lappend swaps $name $master
  }
}
proc route_vt_unrouted {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_2_route_round.odb
set routed_block [[$routed getChip] getBlock]
set unrouted_before [route_vt_unrouted $routed_block]
foreach {name master} $swaps {
  set inst [$routed_block findInst $name]
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster [$routed findMaster $master]]} {
    error "route_vt: $name cannot take $master"
  }
  puts "route_vt: $name $old -> $master"
}
set unrouted_after [route_vt_unrouted $routed_block]
if {$unrouted_after != $unrouted_before} {
  error "route_vt: [expr {$unrouted_after - $unrouted_before}] nets lost their wires"
}
puts "route_vt: [expr {[llength $swaps] / 2}] cells swapped, every wire kept ($unrouted_after nets without wires before and after)"
odb::write_db $routed $::env(RESULTS_DIR)/5_2_route.odb
