# Slew misses that only the extracted layout shows, buffered before the repair

# The repair round estimates every net by placement (route_repair.tcl), and on
# that estimate repair_design finds fewer slew misses than the extraction shows:
# on top route 7 the extracted first route had more than 100 pins over the
# limit and repair_design found 33. The misses it does not see are of two kinds:
#  - nets with many loads, whose routed tree runs through the loads' M1 and M2
#    pin access: a BUFx24 driving 85 scan-enable pins over a 15 x 24 um area
#    had 117 ps of wire delay and a 352 ps edge at the far pins, extracted;
#  - long wires from a weak driver: an input port's BUFx2 to its port buffer
#    (partition input488/A, 398 ps), a BUFx3 to the next repeater of a run over
#    a partition (top repeater30895/A, 363 ps), a hold cell with several loads.
# Each net with a load or driver pin over the limit, as extracted, gets
# buffers: loads beyond SLEW_EXTRACTED_GROUP are split into
# groups by halving the longer side of their box until each group is small
# enough, and each group gets a buffer at its centroid; a net with fewer loads
# gets one strong buffer next to its driver, which drives the whole wire in
# the driver's place. Clock nets are left to the clock tree. The nets are listed on
# the extracted values before the first change; the repair that follows sees
# the new nets by its own estimate.
set slew_cell [expr {[info exists ::env(SLEW_EXTRACTED_CELL)] ? $::env(SLEW_EXTRACTED_CELL) : "BUFx4f_ASAP7_75t_L"}]
set slew_group [expr {[info exists ::env(SLEW_EXTRACTED_GROUP)] ? $::env(SLEW_EXTRACTED_GROUP) : 16}]
set slew_block [ord::get_db_block]
set slew_dbu [$slew_block getDbUnitsPerMicron]
# A group also stays within this half-perimeter (um): groups of 16 loads that
# spread over the four bank channels left 24 pins at up to 493 ps
# (treefinal10).
set slew_span [expr {[info exists ::env(SLEW_EXTRACTED_SPAN)] ? $::env(SLEW_EXTRACTED_SPAN) : 50}]
set slew_span [expr {$slew_span * $slew_dbu}]
# A lone driver's wire takes a strong buffer: a BUFx4f next to a BUFx3 at
# the start of a run over a partition still gave 366 ps at its far end (top
# route 8's placement, variant final5).
set slew_drive_cell [expr {[info exists ::env(SLEW_EXTRACTED_DRIVE_CELL)] ? $::env(SLEW_EXTRACTED_DRIVE_CELL) : "BUFx12f_ASAP7_75t_L"}]
# A lone driver's wire longer than SLEW_EXTRACTED_REPEAT um (driver to its
# farthest load), where set, takes a repeater halfway as well: on top ECO 4
# a BUFx12f beside a store SRAM's output drove four fill select gates 180 um
# away, whose edges read 329, under 320 and 350 ps after three second routes.
set slew_repeat ""
if {[info exists ::env(SLEW_EXTRACTED_REPEAT)] && $::env(SLEW_EXTRACTED_REPEAT) ne ""} {
  set slew_repeat [expr {$::env(SLEW_EXTRACTED_REPEAT) * $slew_dbu}]
}
foreach cell [list $slew_cell $slew_drive_cell] {
  if {![llength [get_lib_cells -quiet $cell]]} {
    error "slew_extracted: no cell $cell in the libraries"
  }
}

# Net ends in the database
proc slew_iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of loads, halved on the longer side of their box
proc slew_split {loads group span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $group && $width + $height <= $span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [slew_split [lrange $sorted 0 [expr {$half - 1}]] $group $span] \
                 [slew_split [lrange $sorted $half end] $group $span]]
}

set slew_nets [dict create]
set slew_pins 0
if {![info exists ::slew_hold_cells_only] || !$::slew_hold_cells_only} {
  # Pins over the limit, as extracted
  # The report is read line by line; a line that names a pin and does not parse
  # stops the step.
  # With SLEW_EXTRACTED_LIMIT (ps) the design's limit is lowered for this
  # report alone and then lifted far above the libraries' own, which stand
  # again.
  if {[info exists ::env(SLEW_EXTRACTED_LIMIT)] && $::env(SLEW_EXTRACTED_LIMIT) ne ""} {
    set_max_transition $::env(SLEW_EXTRACTED_LIMIT) [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set slew_report [sta::redirect_string_end]
  if {[info exists ::env(SLEW_EXTRACTED_LIMIT)] && $::env(SLEW_EXTRACTED_LIMIT) ne ""} {
    set_max_transition 100000 [current_design]
  }
  foreach line [split $slew_report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      error "slew_extracted: unparsed line: $line"
    }
    incr slew_pins
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        error "slew_extracted: no pin or port $name"
      }
      # get_nets takes no port, so the net is found through a pin on it.
      set net {}
      foreach iterm [[[sta::sta_to_db_port $port] getNet] getITerms] {
        set net [get_nets -quiet -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        break
      }
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] != 1} continue
    dict set slew_nets [get_full_name $net] $net
  }
  puts "slew_extracted: $slew_pins pins over the limit on [dict size $slew_nets] nets, as extracted"
}

# Long nets near the limit
# The second route changes a long net's wiring more than a short one's: on top
# route 13, pins of nets whose farthest load lay over 120 um from the driver
# read up to 1.46 times their first-route edge after the second route (a
# repair buffer's input from 230 to 333 ps, against 320), those of shorter
# nets up to 1.28 times, and the median pin 1.00. With SLEW_EXTRACTED_LONG
# (um, driver to farthest load) and SLEW_EXTRACTED_LONG_LIMIT (ps), a net that
# long with a pin over that lower limit, as extracted, is buffered too.
if {[info exists ::env(SLEW_EXTRACTED_LONG)] && $::env(SLEW_EXTRACTED_LONG) ne ""
    && (![info exists ::slew_hold_cells_only] || !$::slew_hold_cells_only)} {
  set long_span [expr {$::env(SLEW_EXTRACTED_LONG) * $slew_dbu}]
  set_max_transition $::env(SLEW_EXTRACTED_LONG_LIMIT) [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set long_report [sta::redirect_string_end]
  set_max_transition 100000 [current_design]
  set long_nets 0
  foreach line [split $long_report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      error "slew_extracted: unparsed line: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [dict exists $slew_nets [get_full_name $net]]} continue
    set db_net [sta::sta_to_db_net $net]
    set driver_point {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_point [slew_iterm_point $iterm]
      }
    }
    if {$driver_point eq ""} continue
    lassign $driver_point dx dy
    set far 0
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [slew_iterm_point $iterm] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far <= $long_span} continue
    dict set slew_nets [get_full_name $net] $net
    incr long_nets
  }
  puts "slew_extracted: $long_nets more nets over $::env(SLEW_EXTRACTED_LONG) um with a pin over $::env(SLEW_EXTRACTED_LONG_LIMIT) ps"
}

# Hold cells with a long wire
# The HB cells drive like an xp67 gate, and those whose loads lie more than
# SLEW_EXTRACTED_HOLD_SPAN um apart (half-perimeter, driver included) are
# buffered too, whatever their slew reads now, because the second route
# moves them over the limit (three on treefinal9, up to 373 ps).
if {[info exists ::env(SLEW_EXTRACTED_HOLD_SPAN)] && $::env(SLEW_EXTRACTED_HOLD_SPAN) ne ""} {
  set hold_span [expr {$::env(SLEW_EXTRACTED_HOLD_SPAN) * $slew_dbu}]
  set hold_nets 0
  foreach inst [$slew_block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set db_net [$output getNet]
    if {$db_net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      lassign [slew_iterm_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$hpwl <= $hold_span} continue
    set net [get_nets -quiet -of_objects [get_pins [$inst getName]/Y]]
    if {[llength $net] != 1} continue
    if {![dict exists $slew_nets [get_full_name $net]]} {
      dict set slew_nets [get_full_name $net] $net
      incr hold_nets
    }
  }
  puts "slew_extracted: $hold_nets more nets driven by a hold cell over [expr {$hold_span / $slew_dbu}] um"
}

set slew_buffers 0
set slew_repeats 0
set slew_fixed 0
set slew_skipped 0

# Drivers and loads, all read before the first buffer goes in
set slew_jobs {}
dict for {net_name net} $slew_nets {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    error "slew_extracted: no net $net_name in the database"
  }
  if {[$db_net getSigType] in {POWER GROUND CLOCK} || [$db_net isSpecial]} {
    incr slew_skipped
    continue
  }
  set clock_pins 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      incr clock_pins
    }
  }
  if {$clock_pins} {
    incr slew_skipped
    continue
  }

  set driver_point {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_point [slew_iterm_point $iterm]
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} continue
    lassign [slew_iterm_point $iterm] x y
    lappend loads [list $pin $x $y]
  }
  if {$driver_point eq "" || ![llength $loads]} {
    incr slew_skipped
    continue
  }
  lappend slew_jobs [list $driver_point $loads]
}

foreach job $slew_jobs {
  lassign $job driver_point loads
  if {[llength $loads] > $slew_group} {
    foreach group [slew_split $loads $slew_group $slew_span] {
      set n [llength $group]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / $n}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / $n}]
      insert_buffer -buffer_cell $slew_cell -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [expr {double($x) / $slew_dbu}] [expr {double($y) / $slew_dbu}]] \
        -buffer_name slew_group -net_name slew_group_net
      incr slew_buffers
    }
  } else {
    lassign $driver_point x y
    set load_pins [lmap load $loads {lindex $load 0}]
    set far 0
    foreach load $loads {
      set far [expr {max($far, abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y))}]
    }
    if {$slew_repeat ne "" && $far > $slew_repeat} {
      # A repeater halfway between the driver and the loads' centroid drives
      # the loads, and the strong buffer at the driver drives the repeater.
      set n [llength $loads]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $n}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $n}]
      insert_buffer -buffer_cell $slew_drive_cell -load_pins $load_pins \
        -location [list [expr {($x + $cx) / 2.0 / $slew_dbu}] [expr {($y + $cy) / 2.0 / $slew_dbu}]] \
        -buffer_name slew_repeat -net_name slew_repeat_net
      incr slew_buffers
      incr slew_repeats
      set repeater ""
      foreach iterm [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set repeater [$iterm getInst]
        }
      }
      if {$repeater eq ""} {
        error "slew_extracted: no repeater found after its insertion"
      }
      set load_pins [get_pins [$repeater getName]/A]
    }
    insert_buffer -buffer_cell $slew_drive_cell -load_pins $load_pins \
      -location [list [expr {double($x) / $slew_dbu}] [expr {double($y) / $slew_dbu}]] \
      -buffer_name slew_drive -net_name slew_drive_net
    incr slew_buffers
  }
  incr slew_fixed
}
puts "slew_extracted: $slew_buffers buffers ($slew_cell for groups, $slew_drive_cell next to a driver, $slew_repeats of them halfway) on $slew_fixed nets, $slew_skipped nets left to the clock tree or with no driver or load"
