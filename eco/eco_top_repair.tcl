# Repair of wcs_top for the raised capacitance, after the banned cells are gone

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 2_eco_replace.odb 2_eco_replace.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
eco_extract 3_eco_repair
eco_summary replaced

# Repair
# TNS_END_PERCENT sets the share of failing endpoints that setup repair takes.
# Taken over all 778 of them on top route 6, whose frozen design kept no ECO
# margin, the repair resized 1,152 cells, about twice what is left of the 5%
# after the replacement.
set masters_before [eco_masters $block]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper -setup -max_buffer_percent $::env(ECO_SETUP_BUFFER_PERCENT)
repair_timing_helper -hold -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
eco_summary repaired

set changed [eco_legalise $block $masters_before]
set cleared [eco_clear_wires $changed]
puts "eco repair: [llength $changed] new or resized cells, $cleared nets on them to be routed again"

# Global route
# As in the partition, the router takes the nets without wires, which are
# those of the replacement and of the repair. The top's layer hooks open M8 at
# zero capacity around it, so that M7 stays free over the partitions.
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
source_step_tcl POST GLOBAL_ROUTE

set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco repair: [llength $unguided] nets have no global route, first [lrange $unguided 0 4]"
}

# Every signal wire is taken up, and the detailed route lays all nets again
# along their guides in a session of its own. Detailed routes that kept the
# untouched wires broke nets that no change had reached, in the partition's
# ECO and in the repair round on the routed design.
set nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco repair: wires of $nets more nets taken up"
set left [llength [eco_banned_cells $block]]
if {$left} {
  error "eco repair: the repair put in $left banned cells"
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
