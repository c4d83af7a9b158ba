# Netlist of a placed database for flat timing, without its physical-only cells

read_db $::env(FLAT_PLACE_ODB)

# Masters with no signal pin (taps, fillers, decaps) have no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
puts "[llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $::env(FLAT_PLACE_NETLIST)
