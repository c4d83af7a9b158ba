# wcs_vrf clock tree, before clock_tree_synthesis

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19, so the tree would be built for delays that the router never gives.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts every macro on a macro tree of its own, ahead of the
# registers, which would clock the SRAMs earlier than the D registers that
# feed them. The pins are kept here and hung on a register leaf afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::vrf_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::vrf_sram_clock_pins $iterm
  }
}
foreach iterm $::vrf_sram_clock_pins {
  $iterm disconnect
}
puts "cts_prepare: [llength $::vrf_sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"
