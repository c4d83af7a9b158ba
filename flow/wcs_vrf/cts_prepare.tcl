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

# Clock gates at x4
# The wrapper instantiates ICGx1, which drove the first buffer of its subtree
# with edges of up to 192 ps once routed, and its registers then came 90 ps
# after the ungated ones. The tree is built around the stronger gate.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts_prepare: $gates clock gates resized to [$gate_master getName]"
