# Hand-off SDC of one mode, resolved on the final database and its parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The committed SDC takes its port budgets from a procedure of the sign-off
# installation, which measures the propagated tree only once this flag is set.
# write_sdc then names the chosen reference register and drops the procedure.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC).part

set file [open $::env(HANDOFF_SDC).part]
set text [read $file]
close $file
set clocks [regexp -all {(?n)^create_clock } $text]
if {$clocks == 0} {
  error "handoff_sdc: $::env(HANDOFF_SDC).part has no create_clock"
}
file rename -force $::env(HANDOFF_SDC).part $::env(HANDOFF_SDC)
puts "handoff_sdc: [file tail $::env(HANDOFF_SDC)], $clocks clocks,\
  [regexp -all {(?n)^set_(input|output)_delay } $text] port delay commands"
