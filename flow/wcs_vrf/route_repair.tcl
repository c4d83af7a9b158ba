# wcs_vrf repair on the detailed route, with extracted parasitics

# The stock flow repairs last at global route, and the routed clock tree then
# read up to 90 ps away from that estimate. This round extracts the routed
# design, repairs slew, setup and hold, and routes the changed nets again. Only
# new and resized cells may move.

proc vrf_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc vrf_timing_summary {when} {
  puts "route_repair $when: setup WNS [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 2] ps"
  report_check_types -max_slew -max_capacitance -violators
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The resizer estimates the nets that it changes from the global route, so that
# source is set first and the extracted values then replace it on every net.
estimate_parasitics -global_routing
define_process_corner -ext_model_index 0 X
vrf_extract 5_2_route_before_repair
vrf_timing_summary before

# Cells before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The HB delay cells are freed for hold, as at the tree stage.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper -setup -max_buffer_percent 5
repair_timing_helper -hold -max_buffer_percent 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Legalise new and resized cells around the fixed rest
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net is routed again along its updated guides
# Routing only the nets on changed cells left pins unreached on nets that were
# not touched (885 connectivity breaks, then a crash in the router), so the
# detailed route is run again in full from the global route.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "route_repair: [llength $changed] new or resized cells, wires of $nets nets taken up"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1

vrf_extract 5_2_route_after_repair
vrf_timing_summary after

check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "route_repair: nets left unrouted"
}
