# wcs_vrf clock tree, after clock_tree_synthesis

# Nets of the ungated tree from the clock port down, through buffers and
# inverters only, so that no SRAM lands behind a clock gate.
proc vrf_ungated_clock_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend found {*}[vrf_ungated_clock_nets [$output getNet]]
  }
  return $found
}

# SRAM clock pins onto the register tree
# Each pin joins the ungated leaf net whose driver is nearest, so the SRAM is
# clocked with the D registers beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [vrf_ungated_clock_nets [[$block findBTerm clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
foreach iterm $::vrf_sram_clock_pins {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] -> x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "cts_finish: [[$iterm getInst] getName]/clk on [$best getName], driver [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# One buffer at the clock pin
# The port fed two root buffers far apart with 26 fF, which the top's tree would
# have to drive. A buffer beside the pin takes the whole net, so every register
# gets the same extra delay.
set clock_bterm [$block findBTerm clk]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xCenter]) / $dbu}]
set pin_y [expr {double([$pin_box yMin]) / $dbu - 3.0}]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$clock_bterm getNet] getName] \
  -location [list $pin_x $pin_y] \
  -buffer_name clkbuf_port -net_name clk_port_tree
detailed_placement

# Constraints against the built tree
# The port delays take their reference register from the propagated tree only
# once the SDC is read again with clock_tree_built set.
set ::clock_tree_built 1
source $::env(VRF_SDC)
estimate_parasitics -placement

# Timing repair
# The platform bars the HB delay cells with every *xp* cell. They are freed
# for this repair only, because with BUFx2 alone the hold repair reached its
# cap and stopped (RSZ-0060). It needs about one delay cell per scan flop, so
# the cap is raised from 20% to 30% of the instances.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 30
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_report.tcl]
