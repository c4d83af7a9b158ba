# Paths through the partition pins of wcs_top, timed on the partition views or flat

proc fail {message} {
  puts "COMPARE FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} { fail "no file $path" }
  return $path
}

set side [setting CMP_SIDE]
set corner [setting CMP_CORNER]
set out [setting CMP_OUT]
set count [setting CMP_COUNT]
set partitions [setting CMP_PARTITIONS]
if {$side ni {view flat}} { fail "CMP_SIDE is $side, not view or flat" }
file mkdir $out

# Libraries and netlists
suppress_msg 1212
foreach lib [setting CMP_LIBS] { read_liberty [input_file $lib] }
if {$side eq "view"} {
  read_liberty [input_file [setting CMP_VIEW_LIB]]
  read_verilog [input_file [setting CMP_TOP_NETLIST]]
  link_design wcs_top
} else {
  read_verilog [input_file [setting CMP_TOP_NETLIST]]
  read_verilog [input_file [setting CMP_VRF_NETLIST]]
  link_design -no_black_boxes wcs_top
}
if {![sta::network_is_linked]} { fail "wcs_top did not link" }

# Parasitics
read_spef [input_file [setting CMP_TOP_SPEF]]
if {$side eq "flat"} {
  foreach name $partitions { read_spef -path $name [input_file [setting CMP_VRF_SPEF]] }
}
report_parasitic_annotation > $out/annotation.rpt

# Constraints
# As in flat timing, the partitions' and store SRAMs' clock pins are held while
# the SDC measures its mean arrival, so that the port budgets count from the
# top's own registers on both sides.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set held [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name == clk"]
foreach name $partitions {
  if {$side eq "view"} {
    lappend held [get_pins $name/clk]
  } else {
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk] -filter "direction == input"] {
      if {![$pin is_hierarchical]} { lappend held $pin }
    }
  }
}
set_case_analysis 0 $held
read_sdc [input_file [setting CMP_SDC]]
unset_case_analysis $held
set_propagated_clock [all_clocks]

# Leaf pins of a partition pin
# On the views the partition pin is the leaf pin. Flat, an output is the
# driver inside the partition and an input each load inside it.
proc leaf_pins {name} {
  if {$::side eq "view"} { return [get_pins $name] }
  set leaves {}
  set direction [get_property [get_pins $name] direction]
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == [expr {$direction eq {output} ? {output} : {input}}]"] {
    if {![$pin is_hierarchical]} { lappend leaves $pin }
  }
  return $leaves
}

# Partition pins by worst slack, or the list that CMP_SELECT gives
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set data_pins {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    set port [get_property $pin name]
    if {[regexp {^(clk|rst_n|scan_)} $port]} continue
    lappend data_pins [get_full_name $pin]
  }
}
foreach check $checks {
  set property [dict get {setup slack_max hold slack_min} $check]
  if {[info exists ::env(CMP_SELECT)] && $::env(CMP_SELECT) ne ""} {
    set file [open [input_file $::env(CMP_SELECT)/$check.select]]
    set selected [lmap line [split [string trim [read $file]] \n] { lindex $line 0 }]
    close $file
  } else {
    set ranked {}
    foreach name $data_pins {
      set worst 1e30
      foreach pin [leaf_pins $name] {
        set worst [expr {min($worst, [get_property $pin $property])}]
      }
      if {$worst < 1e29} { lappend ranked [list $name $worst] }
    }
    set selected [lmap row [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]] { lindex $row 0 }]
    set file [open $out/$check.select w]
    foreach name $selected { puts $file $name }
    close $file
  }
  if {![llength $selected]} { fail "no $check path through a partition pin" }

  # The worst path through each, with every point
  set path_delay [dict get {setup max hold min} $check]
  foreach name $selected {
    sta::redirect_string_begin
    report_checks -through [leaf_pins $name] -path_delay $path_delay -format json -digits 4
    set report [sta::redirect_string_end]
    set file [open $out/$check.[string map {/ . \[ _ \] _} $name].json w]
    puts $file $report
    close $file
  }
  puts "COMPARE $side $corner $check: [llength $selected] pins, worst [format %.2f [worst_slack -$path_delay]] ps overall"
}
puts "COMPARE DONE: $out"
