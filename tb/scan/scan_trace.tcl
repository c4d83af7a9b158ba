# Scan chains traced from each scan_in through SI and QN pins to its scan_out

set platform $::env(SCAN_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
# The cells have no Liberty view here, which is all right for a connection trace.
suppress_message ORD 2011
link_design $::env(SCAN_DESIGN)
set block [ord::get_db_block]

# Buffers and inverters are followed, since repair puts them on scan paths.
proc passes_through {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} $master]
}

proc inverts {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc is_scan_flop {master} {
  return [string match SDFH* $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan outputs that a net reaches, each as {kind target inversions}
proc scan_loads {net inversions depth} {
  if {$depth > 64} {
    error "buffers nested more than 64 deep from [$net getName]"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[passes_through $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inversions + [inverts $master]}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc target_name {load} {
  lassign $load kind target
  if {$kind eq "port"} {
    return "scan_out\[$target\]"
  }
  return [$target getName]
}

# Ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set outputs 0
while {[$block findBTerm "scan_out\[$outputs\]"] ne "NULL"} {
  incr outputs
}
set errors {}
if {$chains == 0} {
  lappend errors "no scan_in\[0\] port"
}
if {$outputs != $chains} {
  lappend errors "$chains scan inputs but $outputs scan outputs"
}

set flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend other_flops [$inst getName]
  }
}

# Chains
array set chain_of {}
array set reached {}
set results {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set where "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set first ""
  set last ""
  set complete 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] == 0} {
      lappend errors "chain $chain is broken: $where reaches no scan input and no scan_out"
      break
    }
    if {[llength $loads] > 1} {
      lappend errors "chain $chain forks at $where into [join [lmap load $loads {target_name $load}] {, }]"
      break
    }
    lassign [lindex $loads 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$target != $chain} {
        lappend errors "chain $chain ends on scan_out\[$target\]"
      } elseif {$length == 0} {
        lappend errors "chain $chain holds no flop"
      } else {
        set complete 1
      }
      set reached($target) $chain
      break
    }
    set name [$target getName]
    if {[info exists chain_of($name)]} {
      if {$chain_of($name) == $chain} {
        lappend errors "chain $chain loops back to $name after $length flops"
      } else {
        lappend errors "chain $chain joins chain $chain_of($name) at $name"
      }
      break
    }
    set chain_of($name) $chain
    incr length
    incr inversions
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set where "QN of $name"
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend errors "chain $chain is broken: QN of $name is not connected"
    }
  }
  if {$net eq "NULL" && $length == 0 && !$complete} {
    lappend errors "chain $chain is broken: scan_in\[$chain\] is not connected"
  }
  lappend results [list $chain $length $inversions $first $last $complete]
}

for {set output 0} {$output < $outputs} {incr output} {
  if {![info exists reached($output)]} {
    lappend errors "scan_out\[$output\] is reached by no chain"
  }
}

# Flops left off every chain, and any ring among them
set off_chain {}
foreach inst $flops {
  if {![info exists chain_of([$inst getName])]} {
    lappend off_chain $inst
  }
}
if {[llength $off_chain]} {
  lappend errors "[llength $off_chain] scan flops are on no chain, the first [[lindex $off_chain 0] getName]"
}
array set on_ring {}
foreach start [lrange $off_chain 0 63] {
  if {[info exists on_ring($start)]} {
    continue
  }
  set inst $start
  set ring [list $start]
  while {[llength $ring] <= [llength $flops]} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
      break
    }
    set inst [lindex $loads 0 1]
    if {$inst eq $start} {
      lappend errors "[$start getName] is on a closed loop of [llength $ring] flops"
      foreach member $ring {
        set on_ring($member) 1
      }
      break
    }
    lappend ring $inst
  }
}

# Report and the testbench's file
set report [open $::env(SCAN_CHAINS) w]
foreach result $results {
  lassign $result chain length inversions first last complete
  if {$complete} {
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    puts "SCAN chain $chain: $length flops, $inversions inversions ($polarity), first $first, last $last"
    puts $report "$chain $length [expr {$inversions % 2}]"
  }
}
close $report
puts "SCAN [llength $flops] scan flops, $chains chains"
if {[llength $other_flops]} {
  puts "SCAN [llength $other_flops] flops without scan: [join $other_flops {, }]"
}

foreach message $errors {
  puts "SCAN ERROR $message"
}
if {[llength $errors]} {
  file delete $::env(SCAN_CHAINS)
  puts "SCAN TRACE FAIL: [llength $errors] errors"
  exit 1
}
puts "SCAN TRACE PASS"
