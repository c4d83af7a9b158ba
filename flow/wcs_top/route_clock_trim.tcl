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
# The leaves beyond the partitions keep their feed here and only have their
# trims set. On the extracted first route they read 89 to 228 ps late where
# the global route had them early (top routes 7 and 8, the clean run of
# d81c058). Fed from higher up on that reading, the swap command registers
# came 300 ps early and their inputs missed setup by 145 ps (top route 8);
# left alone, they came late and their inputs missed hold by 59 ps at FF
# (top route 7, variant final3); with their trims taken out they signed off
# (top route 7 and the clean run).
set ::top_move_feeds 0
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
