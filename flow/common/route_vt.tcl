# Threshold swaps on the detailed route

# The repair round routes every signal net again, and on the top ECO a few
# long drain nets came out of each second route with new delays, so that
# what the round had measured no longer held (runs/wcs_top-eco-4.rst). This
# step works on the finished route and changes no wire: a cell of another
# threshold voltage has the same outline and pins, so the route stays as it
# is.
#
# Data paths under ROUTE_VT_SETUP_MARGIN take faster cells, and so do the
# drivers of pins over the slew limit. Then, for each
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

# Margin for the kit-update ECO
# ROUTE_VT_ECO_MARGIN lists cell patterns, each with a setup margin in ps over
# the SDC's uncertainty. Paths captured by the matching registers and macros
# are swapped to that margin in a second pass, while the new uncertainty is
# set on their clock pins, and the SDC's uncertainty then stands again. These
# are the paths that lost most in the kit update's replacement and raised wire
# capacitance on the trial ECO of top route 13 (the drain data into the store
# SRAMs up to 58 ps, the swap controller's command decode up to 93 ps). Swaps
# made here in the frozen design are changes that the ECO need not make.
if {[info exists ::env(ROUTE_VT_ECO_MARGIN)] && $::env(ROUTE_VT_ECO_MARGIN) ne ""} {
  set sdc_file [open $::env(ROUTE_VT_SDC)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $sdc_text -> sdc_uncertainty]} {
    error "route_vt: no setup uncertainty in $::env(ROUTE_VT_SDC)"
  }
  set eco_clock_pins {}
  foreach {pattern extra} $::env(ROUTE_VT_ECO_MARGIN) {
    set pins [get_pins -of_objects [get_cells $pattern] -filter "is_clock"]
    if {![llength $pins]} {
      error "route_vt: no clock pin on cells $pattern"
    }
    set_clock_uncertainty -setup [expr {$sdc_uncertainty + $extra}] $pins
    lappend eco_clock_pins {*}$pins
    puts "route_vt: [llength $pins] clock pins of $pattern at $extra ps of extra setup margin"
  }
  repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint \
    -skip_last_gasp -verbose
  route_vt_summary "ECO margin swaps, with the margin"
  unset_clock_uncertainty -setup $eco_clock_pins
  route_vt_summary "ECO margin swaps"
}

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

set hold_margin $::env(ROUTE_VT_HOLD_MARGIN)

# Same cell at the next faster threshold: R to L, L to SL
proc route_vt_faster {master} {
  if {![regsub {_L$} $master {_SL} faster] && ![regsub {_R$} $master {_L} faster]} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */$faster]]} {
    return ""
  }
  return $faster
}

# Slew misses
# The driver of a data net with a pin over the SDC's limit takes the next
# faster threshold, which drives the same wire with a sharper edge. The swap
# stands where the pin then meets the limit and the driver's paths keep
# ROUTE_VT_HOLD_MARGIN of hold at the fast corner, or lose none.
proc route_vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      error "route_vt: unparsed line: $line"
    }
    dict set pins $name $slew
  }
  return $pins
}

set slew_pins [route_vt_slew_pins]
set slew_swapped 0
dict for {name slew} $slew_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "route_vt: slew pin $name is no cell pin, left out"
    continue
  }
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [get_cells -of_objects [lindex $drivers 0]]
  set master [get_property $driver ref_name]
  set faster [route_vt_faster $master]
  if {$faster eq ""} {
    puts "route_vt: slew pin $name ($slew ps), driver [get_full_name $driver] has no faster cell than $master"
    continue
  }
  set hold_before [route_vt_slack -through [lindex $drivers 0] -path_delay min -corner fast]
  replace_cell $driver $faster
  set still_over [dict exists [route_vt_slew_pins] $name]
  set hold_after [route_vt_slack -through [lindex $drivers 0] -path_delay min -corner fast]
  set hold_kept [expr {$hold_after eq "" || $hold_after >= $hold_margin || $hold_after >= $hold_before}]
  if {$still_over || !$hold_kept} {
    replace_cell $driver $master
    puts "route_vt: [get_full_name $driver] kept as $master (slew at $name still over: $still_over,\
      hold [route_vt_ps $hold_after] ps)"
    continue
  }
  incr slew_swapped
  puts "route_vt: [get_full_name $driver] $master -> $faster, slew at $name $slew ps now within the limit,\
    hold at the fast corner [route_vt_ps $hold_before] -> [route_vt_ps $hold_after] ps"
}
puts "route_vt: [dict size $slew_pins] pins over the slew limit, $slew_swapped drivers made faster"

# Hold into the partitions
# Flat timing reads hold into a partition's input registers several ps worse
# than the top does through the partition's timing view (route 12: -3.7 ps
# flat where the view read +4.5 ps, on west write-back inputs at FF). Where
# ROUTE_VT_PIN_HOLD_MARGIN is set, each path into a partition pin under it
# has its cells taken to the next slower threshold voltage, one at a time
# from the pin back, while the cell's paths keep the setup margin and no
# pin goes over the slew limit.
proc route_vt_is_block_pin {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return 0
  }
  return [[[$db_pin getInst] getMaster] isBlock]
}

proc route_vt_hold_cells {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || [route_vt_is_block_pin $pin]} continue
    lappend cells [list $cell $pin]
  }
  return $cells
}

set pin_hold_swapped 0
if {[info exists ::env(ROUTE_VT_PIN_HOLD_MARGIN)] && $::env(ROUTE_VT_PIN_HOLD_MARGIN) ne ""} {
  set pin_margin $::env(ROUTE_VT_PIN_HOLD_MARGIN)
  set slew_count [dict size [route_vt_slew_pins]]
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $pin_margin \
               -group_path_count 100000 -endpoint_path_count 1]
  set short {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[route_vt_is_block_pin $endpoint]} {
      lappend short $endpoint
    }
  }
  puts "route_vt: [llength $short] partition pins under $pin_margin ps of hold at the fast corner"
  foreach endpoint $short {
    set hold [route_vt_slack -to $endpoint -path_delay min -corner fast]
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
    foreach entry [route_vt_hold_cells $path] {
      if {$hold >= $pin_margin} break
      lassign $entry cell pin
      set master [get_property $cell ref_name]
      set slower [route_vt_slower $master]
      if {$slower eq ""} continue
      replace_cell $cell $slower
      set hold_after [route_vt_slack -to $endpoint -path_delay min -corner fast]
      set setup_after [route_vt_slack -through $pin -path_delay max]
      set slew_after [dict size [route_vt_slew_pins]]
      if {$hold_after <= $hold || ($setup_after ne "" && $setup_after < $margin) || $slew_after > $slew_count} {
        replace_cell $cell $master
        continue
      }
      incr pin_hold_swapped
      puts "route_vt: [get_full_name $cell] $master -> $slower, hold at [get_full_name $endpoint]\
        [route_vt_ps $hold] -> [route_vt_ps $hold_after] ps, setup [route_vt_ps $setup_after] ps"
      set hold $hold_after
    }
    if {$hold < $pin_margin} {
      puts "route_vt: [get_full_name $endpoint] left at [route_vt_ps $hold] ps of hold"
    }
  }
}
puts "route_vt: $pin_hold_swapped cells on hold paths into the partitions made slower"

# Macro clock drivers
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
