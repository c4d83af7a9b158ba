# Clock trunk balance by measurement, shared by the partition and the top

# Each trunk buffer is moved along the line between its two children until
# the registers of both halves have the same mean clock arrival at the slow
# corner, level by level from the taps up. Where the buffer already sits on
# its later child, or its place lies over a macro, where legalization would
# push it back, the earlier child's buffer is made one size weaker instead,
# where weaken is set. A cell changed on a global route stops the later repair
# with EST-0104 (inconsistent parasitics state), so the balance on the global
# route only moves buffers.
# The tree stage balances on placement parasitics; global route balances again
# on its own, because the routed trunk differs from any single wire model.

set ::tree_block [ord::get_db_block]
set ::tree_dbu [$::tree_block getDbUnitsPerMicron]
set ::tree_ladder [lmap name {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
  [ord::get_db] findMaster ${name}_ASAP7_75t_L
}]

# Model of the move: Elmore delay change of the two wires per um, with M4's
# resistance and capacitance and a buffer input at each end
set ::tree_move_r 0.0203
set ::tree_move_c 0.189
set ::tree_move_load 2.26

proc tree_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tree_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tree_dbu}]]
}

proc tree_move {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::tree_dbu) - [$master getWidth] / 2}] \
                    [expr {round($y * $::tree_dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc tree_weaken {inst} {
  set index [lsearch $::tree_ladder [$inst getMaster]]
  if {$index > 0} {
    $inst swapMaster [lindex $::tree_ladder $index-1]
    incr ::tree_weakened
  }
}

proc tree_blocked {x y} {
  foreach box $::tree_macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

proc tree_clock_children {inst} {
  set children {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

proc tree_registers_below {inst} {
  set found {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clk_* [$sink getName]] || [string match ICG* [[$sink getMaster] getName]]} {
      lappend found {*}[tree_registers_below $sink]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc tree_mean_arrival {arrival iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    if {[dict exists $arrival $iterm]} {
      set sum [expr {$sum + [dict get $arrival $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc tree_balance {sweeps parasitics damping weaken} {
  set ::tree_weakened 0
  set ::tree_macro_boxes {}
  foreach inst [$::tree_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::tree_macro_boxes [list [expr {[$box xMin] / $::tree_dbu - 2.0}] [expr {[$box yMin] / $::tree_dbu - 2.0}] \
                                      [expr {[$box xMax] / $::tree_dbu + 2.0}] [expr {[$box yMax] / $::tree_dbu + 2.0}]]
    }
  }

  # Trunk buffers with two children, by level (the count of branch digits in
  # the name), and the registers below each child
  set levels {}
  set below {}
  foreach inst [$::tree_block getInsts] {
    set name [$inst getName]
    if {![string match clk_trunk* $name]} continue
    set children [tree_clock_children $inst]
    if {[llength $children] != 2} continue
    dict lappend levels [regexp -all {_[01]} $name] [list $inst {*}$children]
    foreach child $children {
      dict set below $child [tree_registers_below $child]
    }
  }

  if {[namespace which ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set_propagated_clock [get_clocks core_clk]
  set incremental [expr {$parasitics eq "global_routing"}]

  for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
    foreach level [lsort -integer -decreasing [dict keys $levels]] {
      estimate_parasitics -$parasitics
      set arrival {}
      dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        dict set arrival [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $corners slow]}]
      }
      if {$incremental} {
        global_route -start_incremental
      }
      set moved 0.0
      set worst 0.0
      foreach node [dict get $levels $level] {
        lassign $node buffer low high
        lassign [tree_location $low] low_x low_y
        lassign [tree_location $high] high_x high_y
        lassign [tree_location $buffer] x y
        set length [expr {abs($high_x - $low_x) + abs($high_y - $low_y)}]
        set late [expr {[tree_mean_arrival $arrival [dict get $below $high]] - \
                        [tree_mean_arrival $arrival [dict get $below $low]]}]
        set worst [expr {max($worst, abs($late))}]
        if {$length < 1.0} continue
        set to_low [expr {abs($x - $low_x) + abs($y - $low_y)}]
        set to_high [expr {abs($x - $high_x) + abs($y - $high_y)}]
        set share [expr {$to_low / max(0.1, $to_low + $to_high)}]
        set step [expr {$damping * $late / ($::tree_move_r * ($::tree_move_c * $length + 2 * $::tree_move_load)) / $length}]
        set wanted [expr {$share + $step}]
        set share [expr {min(1.0, max(0.0, $wanted))}]
        set new_x [expr {$low_x + $share * ($high_x - $low_x)}]
        set new_y [expr {$low_y + $share * ($high_y - $low_y)}]
        if {$weaken && ($wanted != $share || [tree_blocked $new_x $new_y]) && abs($late) > 3.0} {
          tree_weaken [expr {$late > 0 ? $low : $high}]
        }
        set moved [expr {$moved + abs($new_x - $x) + abs($new_y - $y)}]
        tree_move $buffer $new_x $new_y
      }
      detailed_placement
      if {$incremental} {
        global_route -end_incremental
      }
      puts [format "clock_balance: %s, sweep %d, level %d: halves up to %.1f ps apart, %.0f um moved, %d weakened so far" \
        $parasitics $sweep $level $worst $moved $::tree_weakened]
    }
  }
}
