# Clock tree of one level in one mode and corner: insertion delay, skew and the slew at every tree pin

foreach variable {CLOCK_ODB CLOCK_SDC CLOCK_SPEF CLOCK_CORNER CLOCK_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock_report: $variable is not set"
  }
}
foreach variable {CLOCK_ODB CLOCK_SDC} {
  if {![file exists $::env($variable)]} {
    error "clock_report: no file $::env($variable) ($variable)"
  }
}
set corner $::env(CLOCK_CORNER)
set libraries_variable "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_variable)]} {
  error "clock_report: the flow names no libraries for corner $corner"
}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Design, constraints and parasitics
foreach library $::env($libraries_variable) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, no sign-off figure"
} elseif {[file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
  error "clock_report: no parasitics $::env(CLOCK_SPEF)"
}
set mode [lindex [split [file tail $::env(CLOCK_SDC)] .] end-1]

puts "clock_report: [$block getName] [file tail $::env(CLOCK_ODB)], $mode mode ([file tail $::env(CLOCK_SDC)]), $corner corner, $parasitics"

# Clock-path slew limits as the SDC left them
# OpenSTA has no query for a clock's slew limit, so the loaded constraints are
# written out and their set_max_transition lines read back. A line with neither
# -clock_path nor -data_path limits both.
set written [file rootname $::env(CLOCK_REPORT)].loaded.sdc
write_sdc $written
set limits {}
set sdc [open $written]
while {[gets $sdc line] >= 0} {
  if {![string match "set_max_transition *" $line] || [string match "*-data_path*" $line] ||
      ![regexp {\[get_clocks \{([^\}]*)\}\]} $line -> clocks]} {
    continue
  }
  if {![regexp {\s([0-9.]+)\s+\[} $line -> value]} {
    error "clock_report: cannot read the limit in '$line'"
  }
  set edges {rise fall}
  if {[string match "* -rise *" $line]} {
    set edges rise
  } elseif {[string match "* -fall *" $line]} {
    set edges fall
  }
  foreach clock $clocks {
    foreach edge $edges {
      if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} {
        dict set limits $clock $edge $value
      }
    }
  }
}
close $sdc

# Late arrival of the clock's rising edge at a pin, less the source edge time
proc arrival {pin clock} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc kind {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {$name eq "wcs_vrf" ? "partition" : "sram"}]
  }
  switch -regexp -- $name {
    {^ICG} { return "clock gate" }
    {^(BUF|HB)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^(SDF|DFF|DHL|DLL)} { return register }
    default { return other }
  }
}

# Insertion summary of {time pin} pairs
proc stats {entries} {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] low first
  lassign [lindex $sorted end] high last
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
  return [format "min %.1f, mean %.1f, max %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
    [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] $first $last]
}

# Path arrivals are kept only after a full timing update, which nothing above
# has asked for yet.
sta::worst_slack_cmd max
set report [open $::env(CLOCK_REPORT) w]
puts $report "[$block getName] $mode $corner, $parasitics"
puts $report [format "%-9s %-10s %9s %9s %9s  %s" clock kind rise fall limit pin]
set clocks 0
foreach clock [sta::all_clocks] {
  set name [sta::get_name $clock]
  set nets [sta::find_clk_nets $clock]
  if {[llength $nets] == 0} {
    continue
  }
  incr clocks

  # Every instance pin on the clock's nets
  set pins {}
  foreach net $nets {
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
      dict set pins [get_full_name $pin] $pin
    }
  }

  # Insertion delay and skew at the registers, and at macro clock pins apart
  # The delay is counted from the clock's source pin, so the port's driving cell
  # is left out. Both ends carry the SDC's late derate.
  set source [lindex [get_property $clock sources] 0]
  set root [arrival $source $name]
  if {$root eq ""} {
    fail "$name has no propagated arrival at its source [get_full_name $source]"
    set root 0.0
  }
  set sinks {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[kind $pin] ni {sram partition}} {
      lappend sinks registers $pin
    }
  }
  dict for {pin_name pin} $pins {
    if {[kind $pin] in {sram partition} && [$pin is_load]} {
      lappend sinks [kind $pin] $pin
    }
  }
  set groups {}
  set unclocked {}
  foreach {group pin} $sinks {
    set time [arrival $pin $name]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend groups $group [list [expr {$time - $root}] [get_full_name $pin]]
  }
  if {[llength $unclocked]} {
    fail "$name brings no rising edge to [llength $unclocked] of [expr {[llength $sinks] / 2}] clock sinks, such as [lindex $unclocked 0]"
  }

  # Slew at every tree pin
  set worst {}
  set over 0
  set worst_over {}
  dict for {pin_name pin} $pins {
    set group [kind $pin]
    set vertex [lindex [$pin vertices] 0]
    set line [format "%-9s %-10s" $name $group]
    set pin_over 0
    foreach edge {rise fall} {
      set slew [ps [$vertex slew $edge max]]
      append line [format " %9.1f" $slew]
      if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew $pin_name]
      }
      if {[dict exists $limits $name $edge] && $slew > [dict get $limits $name $edge]} {
        set pin_over 1
        if {$worst_over eq "" || $slew > [lindex $worst_over 0]} {
          set worst_over [list $slew $pin_name $edge]
        }
      }
    }
    set limit none
    if {[dict exists $limits $name]} {
      set limit [join [lsort -unique [lmap value [dict values [dict get $limits $name]] {format %.1f $value}]] /]
    }
    puts $report [format "%s %9s  %s" $line $limit $pin_name]
    incr over $pin_over
  }

  foreach group {registers sram partition} {
    if {[dict exists $groups $group]} {
      puts [format "clock_report: %s insertion from %s at %d %s: %s" $name [get_full_name $source] [llength [dict get $groups $group]] \
        [dict get {registers registers sram "SRAM clock pins" partition "partition clock pins"} $group] \
        [stats [dict get $groups $group]]]
    }
  }
  if {![dict exists $groups registers]} {
    fail "$name reaches no register"
  }
  set summary {}
  dict for {group entry} $worst {
    lappend summary [format "%s %.1f ps" $group [lindex $entry 0]]
  }
  set slowest [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0]
  puts "clock_report: $name, [dict size $pins] tree pins, worst slew by kind: [join $summary {, }]"
  puts [format "clock_report: %s worst slew %.1f ps at %s" $name {*}$slowest]
  if {![dict exists $limits $name]} {
    fail "the SDC sets no clock-path slew limit on $name (set_max_transition -clock_path)"
    continue
  }
  set limit_text {}
  dict for {edge value} [dict get $limits $name] {
    lappend limit_text [format "%.1f ps %s" $value $edge]
  }
  puts "clock_report: $name clock-path slew limit [join $limit_text {, }], $over pins over"
  if {$over} {
    lassign $worst_over slew pin_name edge
    fail [format "%d pins of the %s tree are over the slew limit, the worst %.1f ps (%s) at %s" \
      $over $name $slew $edge $pin_name]
  }
}
close $report
if {$clocks == 0} {
  fail "no clock reaches a net"
}
puts "clock_report: every pin in $::env(CLOCK_REPORT)"

if {[llength $failures]} {
  error "clock_report: [llength $failures] failures in $mode mode at the $corner corner"
}
puts "clock_report: every clock tree pin under its limit in $mode mode at the $corner corner"
