# Repair on the first detailed route, with extracted parasitics (both levels)

# The stock flow repairs last at global route, and the routed clock tree of the
# partition then read up to 90 ps away from that estimate. This step extracts
# the routed design, repairs slew, setup and hold, legalises only new and
# resized cells, and writes the result with its updated global route and no
# detailed wires, for the stock detailed route to take up in a session of its
# own. ROUTE_REPAIR_PRE_TCL and ROUTE_REPAIR_POST_TCL, where set, are sourced
# around the incremental global route (the top's layer settings), and
# ROUTE_REPAIR_CLOCK_TCL inside it ahead of the repair (the top's clock trims).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_first_route.odb 5_0_first_route.sdc

# The stock stages each bar DONT_USE_CELLS after loading; load_design alone
# does not. Without it the repair below took any cell of the libraries: on
# partition variant treefinal7 it turned 357 of the HB1/HB2 hold cells into the
# barred HB4xp67, one of which drove three swap-in entry flops with a 309 ps
# edge and 240 ps of delay on the worst setup path (-36.2 ps at SS).
set_dont_use $::env(DONT_USE_CELLS)

proc route_repair_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc route_repair_summary {when} {
  puts "route_repair $when: setup WNS [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 2] ps"
  report_check_types -max_slew -max_capacitance -violators
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The resizer estimates the nets that it changes by placement (Steiner trees),
# so that source is set first and the extracted values then replace it on every
# net. Estimates from the global route stopped repair_design with RSZ-0074 on a
# net whose guides reach one of its two load cells (partition clock trees 4 and
# 5), also after a fresh global route in the session.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
route_repair_extract 5_2_route_before_repair

# Port budgets against the routed tree
# The stage's SDC took its reference register for the port delays from an
# earlier tree. ROUTE_REPAIR_SDC, where set, is read again on the extracted
# layout, as sign-off reads it.
if {[info exists ::env(ROUTE_REPAIR_SDC)] && $::env(ROUTE_REPAIR_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(ROUTE_REPAIR_SDC)
}
route_repair_summary before

# Cells before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The HB delay cells are freed for hold, as at the tree stage, or those of
# ROUTE_REPAIR_HOLD_CELLS where set.
if {![info exists ::env(ROUTE_REPAIR_HOLD_CELLS)]} {
  set ::env(ROUTE_REPAIR_HOLD_CELLS) HB*xp67_ASAP7_75t_*
}
if {[info exists ::env(ROUTE_REPAIR_PRE_TCL)] && $::env(ROUTE_REPAIR_PRE_TCL) ne ""} {
  source $::env(ROUTE_REPAIR_PRE_TCL)
}
global_route -start_incremental

# Clock trims on the extracted layout, where the level has them (the top)
if {[info exists ::env(ROUTE_REPAIR_CLOCK_TCL)] && $::env(ROUTE_REPAIR_CLOCK_TCL) ne ""} {
  source $::env(ROUTE_REPAIR_CLOCK_TCL)
}

# Clock leaves and slew misses that the placement estimate hides, on the
# extracted values
set clock_leaves [expr {[info exists ::env(ROUTE_REPAIR_CLOCK_LEAF_SLEW)] && $::env(ROUTE_REPAIR_CLOCK_LEAF_SLEW) ne ""}]
if {$clock_leaves} {
  source [file join [file dirname [info script]] clock_leaf_size.tcl]
  clock_leaf_find
}
set clock_sinks [expr {[info exists ::env(ROUTE_REPAIR_CLOCK_SINK_SLEW)] && $::env(ROUTE_REPAIR_CLOCK_SINK_SLEW) ne ""}]
if {$clock_sinks} {
  source [file join [file dirname [info script]] clock_leaf_size.tcl]
  clock_sink_find
}
# Buffers at partition output pins with a long first net, where the level
# asks for them (the top's ECO round)
if {[info exists ::env(ROUTE_REPAIR_PIN_BUFFER_CELL)] && $::env(ROUTE_REPAIR_PIN_BUFFER_CELL) ne ""} {
  source [file join [file dirname [info script]] pin_buffer.tcl]
}
if {![info exists ::env(ROUTE_REPAIR_SLEW_EXTRACTED)] || $::env(ROUTE_REPAIR_SLEW_EXTRACTED)} {
  source [file join [file dirname [info script]] slew_extracted.tcl]
}
unset_dont_use [get_lib_cells $::env(ROUTE_REPAIR_HOLD_CELLS)]

# Slew and capacitance, with scan_en released
# Case analysis holds scan_en at 0 in func and hides its nets from the repair,
# while sign-off checks their slew (40 scan enable pins over the limit on top
# route 6).
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
repair_design_helper
if {[llength $scan_enable]} {
  set_case_analysis 0 $scan_enable
}
if {![info exists ::env(ROUTE_REPAIR_SETUP_PERCENT)]} {
  set ::env(ROUTE_REPAIR_SETUP_PERCENT) 5
}
repair_timing_helper -setup -max_buffer_percent $::env(ROUTE_REPAIR_SETUP_PERCENT)
if {![info exists ::env(ROUTE_REPAIR_HOLD_PERCENT)]} {
  set ::env(ROUTE_REPAIR_HOLD_PERCENT) 10
}
repair_timing_helper -hold -max_buffer_percent $::env(ROUTE_REPAIR_HOLD_PERCENT)

# Hold cells that the hold repair put on a long wire
# The hold repair places its cells at the driver: on treefinal9 and
# treefinal11 it put an HB2xp67 at the port end of the 50 um wire from
# wb_data[79] to its port buffer, which read 373 and 383 ps at SS after the
# second route. The endpoint pad that follows takes back any hold that the
# buffers cost.
if {[info exists ::env(SLEW_EXTRACTED_HOLD_SPAN)] && $::env(SLEW_EXTRACTED_HOLD_SPAN) ne ""} {
  set ::slew_hold_cells_only 1
  source [file join [file dirname [info script]] slew_extracted.tcl]
  set ::slew_hold_cells_only 0
}
if {[info exists ::env(ROUTE_REPAIR_HOLD_PAD_CELLS)] && $::env(ROUTE_REPAIR_HOLD_PAD_CELLS) ne ""} {
  source [file join [file dirname [info script]] hold_pad.tcl]
}
set_dont_use [get_lib_cells $::env(ROUTE_REPAIR_HOLD_CELLS)]
if {$clock_leaves} {
  clock_leaf_apply
}
set sinks_moved {}
if {$clock_sinks} {
  set sinks_moved [clock_sink_pull]
}

# Legalise new and resized cells around the fixed rest
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [lsearch -exact $sinks_moved $inst] < 0} {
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
# not touched (885 connectivity breaks, then a crash in the router).
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
if {[info exists ::env(ROUTE_REPAIR_POST_TCL)] && $::env(ROUTE_REPAIR_POST_TCL) ne ""} {
  source $::env(ROUTE_REPAIR_POST_TCL)
}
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

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
