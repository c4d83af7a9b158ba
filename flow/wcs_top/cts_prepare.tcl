# wcs_top clock tree, before clock_tree_synthesis

# Clock wires are estimated on M5, as in the partition, in place of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder puts every macro on a macro tree ahead of the registers. The
# store SRAMs would then be clocked before the registers that feed them, and the
# partitions would be balanced to the latest register of their view rather than
# to their mean. Both kinds are kept here and hung back on afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::top_sram_clock_pins {}
set ::top_partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "wcs_vrf"} {
    lappend ::top_partition_clock_pins $iterm
  } else {
    lappend ::top_sram_clock_pins $iterm
  }
}
if {[llength $::top_partition_clock_pins] != 4} {
  error "expected 4 partition clock pins on [$clock_net getName], found [llength $::top_partition_clock_pins]"
}
foreach iterm [concat $::top_sram_clock_pins $::top_partition_clock_pins] {
  $iterm disconnect
}
puts "cts_prepare: [llength $::top_sram_clock_pins] SRAM and [llength $::top_partition_clock_pins] partition clock pins taken off [$clock_net getName]"
