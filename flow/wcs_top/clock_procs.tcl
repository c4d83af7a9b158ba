# wcs_top clock procedures, shared by the clock tree stage and the stage reports

# Nets of the ungated tree from the clock port down, through buffers and
# inverters only, so that no SRAM lands behind a clock gate.
proc top_ungated_clock_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend found {*}[top_ungated_clock_nets [$output getNet]]
  }
  return $found
}

# Arrivals in ps, midway between early and late
proc top_register_mean {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [dict get $corners $corner]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc top_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times core_clk $corner]}]
}
proc top_partition_pins {} {
  return [lsort [get_pins u_vrf*/clk]]
}

# The view gives the earliest and latest arrival at the partition's registers
# as the clock tree paths of clk. Their midpoint stands for the mean register.
proc top_view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
  set found [dict create]
  foreach {whole kind value} [regexp -all -inline $pattern $text] {
    dict set found $kind $value
  }
  if {[dict size $found] != 2} {
    error "[file tail $file] has no min and max clock tree path on clk"
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2}]
}

# Partition gaps as name and ps pairs, for the logs
proc top_format_gaps {gaps} {
  set words {}
  dict for {name gap} $gaps {
    lappend words $name [format %.1f $gap]
  }
  return [join $words]
}

# Partition register mean less the top's register mean, in ps, with the
# partition's insertion delay (corner -> ps) taken from its view
proc top_partition_offsets {insertion corner} {
  set mean [top_register_mean $corner]
  set offsets [dict create]
  foreach pin [top_partition_pins] {
    set partition [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set offsets $partition [expr {[top_pin_arrival $pin $corner] + [dict get $insertion $corner] - $mean}]
  }
  return $offsets
}

# Trims that set the partitions and the top's registers together at both
# corners. Offsets are corner -> partition -> ps, step is the delay of one
# trim buffer (corner -> ps), and available gives the trim buffers that each
# partition has to take out. The registers move later by core buffers, from
# min_core (buffers taken out of the chain where negative) to max_core, and
# each partition takes the change of its own trim buffers that leaves it
# nearest the registers at the worse corner. Returns {core changes worst},
# with the fewest buffers in the chain among equal results.
proc top_choose_trims {offsets step available min_core max_core} {
  set best ""
  for {set core $min_core} {$core <= $max_core} {incr core} {
    set cost 0.0
    set changes [dict create]
    foreach partition [dict keys [dict get $offsets slow]] {
      set best_change ""
      for {set change [expr {-[dict get $available $partition]}]} {$change <= 30} {incr change} {
        set worst 0.0
        foreach corner {slow fast} {
          set offset [expr {[dict get $offsets $corner $partition] + ($change - $core) * [dict get $step $corner]}]
          set worst [expr {max($worst, abs($offset))}]
        }
        if {$best_change eq "" || $worst < $best_worst - 0.5} {
          set best_change $change
          set best_worst $worst
        }
      }
      dict set changes $partition $best_change
      set cost [expr {max($cost, $best_worst)}]
    }
    if {$best eq "" || $cost < [lindex $best 2] - 0.5} {
      set best [list $core $changes $cost]
    }
  }
  return $best
}
