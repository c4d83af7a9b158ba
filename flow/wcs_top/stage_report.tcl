# Clock and timing report of a clock tree or routed stage of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_REPORT_STAGE).odb $::env(TOP_REPORT_STAGE).sdc
source [file join [file dirname [info script]] clock_procs.tcl]

# Parasitics
# A SPEF is read for each corner, since the stock final report reads it once,
# which left hold at the fast corner a few ps off.
set parasitics $::env(TOP_REPORT_PARASITICS)
if {$parasitics in {placement global_routing}} {
  if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -$parasitics
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}

# The port budgets are measured again from the propagated tree with these
# parasitics, as sign-off does.
set ::clock_tree_built 1
source $::env(TOP_SDC)

set ::top_view_insertion [dict create \
  slow [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_slow.lib] \
  fast [top_view_insertion $::env(VRF_ABSTRACT)/wcs_vrf_fast.lib]]
set ::top_clock_report top_$::env(TOP_REPORT_STAGE).rpt
source [file join [file dirname [info script]] clock_report.tcl]
