# Clock tree trimmed again on the global route

# The tree is balanced at the tree stage on clock wires estimated with M4's
# values, while the spine and the partition branches route on M7 and the leaf
# nets on M2 and M3. Here the register trunk is balanced again on the global
# route by moves, and the trims are set again (clock_trim.tcl). The changed
# nets are routed incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] clock_procs.tcl]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. common clock_balance.tcl]
tree_balance 2 global_routing 0.5 0
estimate_parasitics -global_routing

global_route -start_incremental
# The detailed placer's grid is built before the first buffer goes in: without
# it, insert_buffer stopped with a floating-point exception while placing its
# buffer (dpl::Opendp::pointOffMacro). The placement is legal already, so this
# moves nothing.
detailed_placement
set ::top_trim_stage "global route"
source [file join [file dirname [info script]] clock_trim.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set insertion [dict create \
  slow [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_slow.lib] \
  fast [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_fast.lib]]
foreach corner {slow fast} {
  puts "clock_retrim: partitions from the top's register mean after ($corner, ps)\
    [top_format_gaps [top_partition_offsets $insertion $corner]]"
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
