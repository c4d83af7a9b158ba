# Clock trims on the extracted first route, inside the repair round

# The global route's estimate of the spine and branches differs from the
# extracted wires, so the trims are set once more here, before the repair,
# which then sees the final clock arrivals. The detailed placer's grid is
# built before the first buffer goes in (see clock_retrim.tcl).
if {[namespace which ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
detailed_placement
set ::top_trim_stage "extracted first route"
# The leaves beyond the partitions are left as the global route set them. On
# the extracted first route they read 89 to 228 ps late where the global
# route had them early (top routes 7 and 8, and the clean run of d81c058),
# and signed off within the port-register limit on the final route of top
# route 7 and of that clean run. Fed from higher up on that reading, the swap
# command registers came 188 ps early and their inputs missed setup by
# 145 ps (top route 8).
set ::top_trim_leaves 0
source [file join [file dirname [info script]] clock_trim.tcl]

# Timing is read again from a fresh extraction, as on the retrim at global
# route a changed net left the estimate in an inconsistent state (EST-0104).
# The stubs of the changed trims keep their old wires until the next route.
estimate_parasitics -placement
route_repair_extract 5_2_route_after_clock_trim
foreach corner {slow fast} {
  puts "clock_trim: partitions from the top's register mean after ($corner, ps)\
    [top_format_gaps [top_partition_offsets $insertion $corner]]"
  foreach leaf [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_band\d+$} [$leaf getName]]} continue
    set times {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend times [top_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
      }
    }
    puts [format "clock_trim: %s after the register mean after (%s) %.1f ps" [$leaf getName] $corner \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [top_register_mean $corner]}]]
  }
}

# Port budgets against the trimmed tree
if {[info exists ::env(ROUTE_REPAIR_SDC)] && $::env(ROUTE_REPAIR_SDC) ne ""} {
  source $::env(ROUTE_REPAIR_SDC)
}
