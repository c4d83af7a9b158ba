# wcs_top clock tree, after clock_tree_synthesis

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# Constraints against the built tree
# The port delays take their reference register from the propagated tree only
# once the SDC is read again with clock_tree_built set.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Enables of the gate copies
repair_design_helper

# Timing repair
# The platform bars the HB delay cells with every *xp* cell. They are freed
# for this repair only, as in the partition, since hold repair with BUFx2 alone
# reached its cap there.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 30
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::top_view_insertion [dict create \
  slow [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_slow.lib] \
  fast [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_fast.lib]]
set ::top_clock_report top_4_cts.rpt
source [file join [file dirname [info script]] clock_report.tcl]
