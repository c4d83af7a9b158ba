# Scan inputs reach only scan data pins, on a routed database of wcs_vrf or wcs_top
#
# The functional SDC of the top takes the setup check off the paths from the
# scan inputs. That holds only if, with scan_en at 0, no value on a scan input
# reaches a register: every scan input must end, through buffers alone, on SI
# pins of scan flops whose SE is scan_en (through buffers alone, so not
# inverted), or at the top on a partition's scan_in pins, which the partition's
# own run of this check covers. Anything else on the way fails the check.

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  error "scan_inputs: CHECK_ODB names no database"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
if {$design ni {wcs_vrf wcs_top}} {
  error "scan_inputs: the database holds $design, not wcs_vrf or wcs_top"
}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# A buffer passes its input to its one output unchanged
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The nets that carry scan_en unchanged
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan_inputs: $design has no scan_en port"
}
set enable_nets [dict create]
set queue [list [$scan_en getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend queue [output_net [$iterm getInst]]
    }
  }
}

# Every load of every scan input, through buffers
set ports 0
set scan_pins 0
set partition_pins 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  incr ports
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getBTerms] {
      if {$other ne $bterm} {
        fail "[$bterm getName] reaches the port [$other getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        lappend queue [output_net $inst]
      } elseif {[$master isBlock] && $design eq "wcs_top" && [string match {scan_in\[*\]} $pin]} {
        incr partition_pins
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
          fail "[$bterm getName] reaches [$inst getName]/SI, whose SE is not scan_en"
        } else {
          incr scan_pins
        }
      } else {
        fail "[$bterm getName] reaches [$inst getName]/$pin ([$master getName])"
      }
    }
  }
}
if {$ports == 0} {
  fail "$design has no scan_in port"
}
puts "scan_inputs: $design, $ports scan inputs reach $scan_pins SI pins of scan flops on scan_en\
  and $partition_pins partition scan inputs[expr {[llength $failures] ? {} : {, and nothing else}}]"
if {[llength $failures]} {
  puts "scan_inputs: [llength $failures] failures"
  exit 1
}
