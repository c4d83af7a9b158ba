# wcs_vrf clock tree, before clock_tree_synthesis

# Clock wires are estimated on M5 (19 ohm/um, 0.17 fF/um) in place of the
# platform's 51 ohm/um. Routed, only the nets between tree cells keep to M4
# and up; leaf nets run on M2 and M3, and the extracted clock wires of route 4
# came out at 48.5 ohm/um and 0.34 fF/um, so the routed tree spreads about
# three times as far as this estimate (runs/wcs_vrf-cts-explore-2.rst).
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
