# wcs_vrf clock trunk balanced on the global route, with the repair around it

# The routed trunk differs from the tree stage's wire model (80 ps of spread
# at global route after 32 ps at the tree stage), and a second global route
# from scratch gave the trunk other detours, so the trunk is balanced on this
# stage's own global route, which the detailed route follows. The stage's own
# repair is skipped (SKIP_INCREMENTAL_REPAIR) and done here, in the stage's
# order but with the balance between slew repair, which leaves the clock nets
# alone, and timing repair, so that hold buffers are set against the balanced
# clock arrivals.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# The step is damped more than at the tree stage, since each incremental
# route moves the branches a little.
source [file join [file dirname [info script]] .. common clock_balance.tcl]
tree_balance 2 global_routing 0.5 0

# Port budgets against the balanced tree
# The SDC's reference register for the port delays was chosen on the tree
# stage's arrivals, and after the balance it lay 30 ps after the mean.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(VRF_SDC)
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
global_connect
