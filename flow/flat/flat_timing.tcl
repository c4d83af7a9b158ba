# Flat timing of wcs_top with every partition copy linked from its own netlist and parasitics

source [file join [file dirname [info script]] annotation.tcl]

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc input_file {name path} {
  if {![file isfile $path] || ![file readable $path]} { fail "$name: no file $path" }
  return $path
}

# The partition copy that a pin or instance belongs to, or top
proc level {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions && [string first / $name] > 0} { return $head }
  return top
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Count, min, max and mean
proc spread {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Inputs
set started [clock seconds]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set out [setting FLAT_OUT]
set partitions [lsort [setting FLAT_PARTITIONS]]
set path_count [setting FLAT_PATHS]
set min_annotated [setting FLAT_MIN_ANNOTATED]
set fail_on_slack [setting FLAT_FAIL_ON_SLACK]
# Review finding DR-10: the partitions' I and O registers within this many ps
# of the mean clock arrival of all core registers (0 leaves it a figure only)
set offset_limit [setting FLAT_PORT_OFFSET_LIMIT]
switch -- $corner {
  slow { set checks {setup hold} }
  fast { set checks {hold} }
  default { fail "FLAT_CORNER is $corner, not slow or fast" }
}

set libs [setting FLAT_LIBS]
foreach lib $libs { input_file FLAT_LIBS $lib }
set top_netlist [input_file FLAT_TOP_NETLIST [setting FLAT_TOP_NETLIST]]
set vrf_netlist [input_file FLAT_VRF_NETLIST [setting FLAT_VRF_NETLIST]]
set vrf_spef [input_file FLAT_VRF_SPEF [setting FLAT_VRF_SPEF]]
set sdc [input_file FLAT_SDC [setting FLAT_SDC]]
set top_spef [setting FLAT_TOP_SPEF]
if {$top_spef ne "none"} { input_file FLAT_TOP_SPEF $top_spef }
file mkdir $out

# Libraries
# ASAP7's Liberty puts timing groups on some output pins, which the kit's own
# flow silences too.
suppress_msg 1212
foreach lib $libs { read_liberty $lib }

# Netlists
# The partition's netlist is read last, so that its wcs_vrf replaces any empty
# module of that name in the top's netlist.
read_verilog $top_netlist
read_verilog $vrf_netlist
link_design -no_black_boxes wcs_top
if {![sta::network_is_linked]} { fail "wcs_top did not link, because a module or cell above has no definition" }

set copies [lsort [lmap cell [get_cells -filter "ref_name == wcs_vrf" *] { get_full_name $cell }]]
if {$copies ne $partitions} { fail "wcs_top holds wcs_vrf as {$copies}, not as FLAT_PARTITIONS {$partitions}" }
set cell_count [llength [get_cells -hierarchical *]]
set partition_cell_count [llength [get_cells [lindex $partitions 0]/*]]

# Parasitics
# The top is read first. A partition's port net then joins the network of the
# top net it connects to, so that a net across the boundary is timed whole.
if {$top_spef eq "none"} {
  puts "FLAT WARNING: no parasitics for the top, whose nets are timed on pin capacitance alone"
} else {
  read_spef $top_spef
}
foreach name $partitions { read_spef -path $name $vrf_spef }

# Annotation
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
if {[catch {read_annotation $out/annotation.rpt} annotation]} { fail $annotation }

set drivers [dict create top [llength [all_inputs]]]
foreach name $partitions { dict set drivers $name 0 }
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {![$pin is_hierarchical]} { dict incr drivers [level [get_full_name $pin]] }
}

# Without top parasitics, a top driver and a top load are expected to be
# missing and are left out. A driver that reaches no load needs no parasitics
# and is not counted at all.
set checked [expr {$top_spef eq "none" ? $partitions : [concat top $partitions]}]
set missing [dict create]
foreach pin [dict get $annotation none] {
  if {[level $pin] ni $checked} continue
  if {[string first / $pin] < 0} {
    set object [get_ports $pin]
  } else {
    set object [get_pins $pin]
  }
  if {[llength [get_fanout -from $object -pin_levels 1 -flat]] > 1} {
    dict lappend missing [level $pin] $pin
  } else {
    dict incr drivers [level $pin] -1
  }
}
dict for {driver loads} [dict get $annotation partial] {
  if {[level $driver] ni $checked} continue
  foreach name [lsort -unique [lmap pin $loads { level $pin }]] {
    if {$name in $checked} { dict lappend missing $name $driver }
  }
}

set annotation_rows {}
set short {}
foreach name [concat top $partitions] {
  set count [dict get $drivers $name]
  if {$name ni $checked} {
    lappend annotation_rows [format "%-8s %8d %8s %9s" $name $count - none]
    continue
  }
  set without [expr {[dict exists $missing $name] ? [llength [dict get $missing $name]] : 0}]
  set share [expr {$count ? 100.0 * ($count - $without) / $count : 0.0}]
  lappend annotation_rows [format "%-8s %8d %8d %8.2f%%" $name $count $without $share]
  if {$share < $min_annotated} { lappend short "$name [format %.2f $share]%" }
}
set file [open $out/annotation_missing.rpt w]
dict for {name pins} $missing { foreach pin $pins { puts $file "$name $pin" } }
close $file
puts [join $annotation_rows \n]
if {[llength $short]} {
  fail "parasitics annotate too few driven nets ([join $short {, }], at least $min_annotated% needed), see $out/annotation_missing.rpt"
}

# Constraints
# The SDC's port budgets count from the mean clock arrival, which its helper
# measures on the propagated trees only once this flag is set. The helper also
# gives the arrival at each register below.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# The top's budgets count from the mean over its own registers, as the top's
# sign-off measures it on the partition views, with the macros left out. Flat,
# the partitions' registers would pull that mean about 40 ps early at SS, so the
# clock is held off the partitions and the store SRAMs while the SDC is read.
set vrf_clock [setting FLAT_VRF_CLOCK]
set held [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name == clk"]
foreach name $partitions {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name/$vrf_clock] -filter "direction == input"]
  set loads [lmap pin $loads { if {[$pin is_hierarchical]} continue; set pin }]
  if {![llength $loads]} { fail "no clock pin inside $name on its $vrf_clock port" }
  lappend held {*}$loads
}
set_case_analysis 0 $held
read_sdc $sdc
unset_case_analysis $held
set_propagated_clock [all_clocks]

# Scan enable in the partitions
# The top's shift SDC holds SE at 1 on its own scan flops only, since sign-off
# reads the partitions as views. Flat, every scan flop gets the constant here.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend scan_enables [get_pins -of_objects $cell -filter "name == SE"]
    }
  }
  if {![llength $scan_enables]} { fail "no scan flop found for shift" }
  set_case_analysis 1 $scan_enables
  puts "shift: scan_en held at 1 on [llength $scan_enables] scan flop SE pins"
}

# Slack and worst paths
set figures "$corner $mode"
set slack_rows {}
set worst_rows {}
set negative {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]

  # The timer gives an enormous slack when nothing is timed.
  set wns [worst_slack -$side]
  if {$wns > 1e30} { fail "no $check check is timed in $corner $mode" }
  set tns [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  lappend slack_rows [format "%-6s %10.1f %12.1f %9d" $check $wns $tns $violators]
  append figures [format " %s_wns %.1f %s_tns %.1f" $check $wns $check $tns]
  if {$wns < 0} { lappend negative "$check [format %.1f $wns] ps" }

  report_checks -path_delay $side -group_path_count $path_count -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 2 > $out/${check}_paths.rpt

  lappend worst_rows "" "Worst $path_count $check paths (ps)" [format "%9s  %-15s  %s" slack levels "startpoint -> endpoint"]
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
  foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [[$path_end path] pin]]
    lappend worst_rows [format "%9.1f  %-15s  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      "[level $start]>[level $end]" $start $end]
  }
}

# Structures that the specification names as the timing risk
# The kit update's review shows its timing on these: the bank-to-operand
# crossbar (the partition's register-bank SRAMs into its operand registers),
# the request's fanout from the issue registers to the bank channels and their
# eight SRAMs, and the top's swap
# crossbars (the partitions into the store SRAMs, and the store SRAMs into
# the fill engines' registers on their way to the partitions). Each group's worst path at this corner is reported; a group
# with no timed path fails the run.
set bank_srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set store_srams [get_cells -filter "ref_name == fakeram7_256x256" *]
if {![llength $bank_srams] || ![llength $store_srams]} { fail "no bank or store SRAM found" }
proc sram_inputs {cells names} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach name $names { if {[string match $name [get_property $pin name]]} { lappend pins $pin; break } }
    }
  }
  return $pins
}
set operand_registers {}
set issue_registers {}
set channel_registers {}
set partition_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[level $name] eq "top"} continue
  lappend partition_registers $cell
  if {[string match */u_operand_out.* $name]} { lappend operand_registers $cell }
  if {[string match */u_issue.* $name]} { lappend issue_registers $cell }
  if {[string match */g_channel*.u_channel.* $name]} { lappend channel_registers $cell }
}
if {![llength $operand_registers] || ![llength $issue_registers] || ![llength $channel_registers]} {
  fail "no operand, issue or bank channel register found in the partitions"
}
set groups [list \
  "operand crossbar" [list -from $bank_srams -to $operand_registers] \
  "request fanout" [list -from $issue_registers -to [concat $channel_registers [sram_inputs $bank_srams {addr_in* ce_in we_in}]]] \
  "drain crossbar" [list -from $partition_registers -to [sram_inputs $store_srams {wd_in* ce_in we_in}]] \
  "fill crossbar" [list -from $store_srams]]
set group_rows {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach {group arguments} $groups {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments]
    if {![llength $ends]} { fail "no $check path in the $group in $corner $mode" }
    set path_end [lindex $ends 0]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [[$path_end path] pin]]
    lappend group_rows [format "%-6s %-17s %9.1f  %s -> %s" $check $group [sta::time_sta_ui [$path_end slack]] $start $end]
    append figures [format " %s_%s %.1f" [string map {" " _} $group] $check [sta::time_sta_ui [$path_end slack]]]
  }
}

# Clock arrival at every register
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set arrivals $clock [instance_of [get_full_name $pin]] [sta::time_sta_ui [lindex $corners 1]]
  }
}
lassign [spread [dict values [dict get $arrivals core_clk]]] register_count - - mean

# Registers that no clock reaches on their active edge have no checks at all.
set clocked [dict create]
dict for {clock registers} $arrivals { dict for {name arrival} $registers { dict set clocked $name 1 } }
set unclocked [dict create]
set file [open $out/unclocked_registers.rpt w]
foreach pin [all_registers -clock_pins] {
  set name [instance_of [get_full_name $pin]]
  if {[dict exists $clocked $name]} continue
  dict incr unclocked [level $name]
  puts $file $name
}
close $file

# Insertion delay and skew by level
set level_rows {}
dict for {clock registers} $arrivals {
  set by_level {}
  dict for {name arrival} $registers { dict lappend by_level [level $name] $arrival }
  foreach name [concat top $partitions] {
    if {![dict exists $by_level $name]} continue
    lassign [spread [dict get $by_level $name]] count low high average
    lappend level_rows [format "%-8s %-8s %9d %8.1f %8.1f %8.1f %8.1f" $clock $name $count $low $high $average [expr {$high - $low}]]
  }
}
report_clock_skew -setup -digits 1 > $out/clocks.rpt
report_clock_skew -hold -digits 1 >> $out/clocks.rpt
report_clock_latency -digits 1 >> $out/clocks.rpt

# Port registers of the partitions
# The I registers are found from the top's west ports forward and the O
# registers from its east ports back.
set port_cells [dict create \
  I [get_fanout -from [get_ports {issue_* wb_*}] -flat -only_cells -endpoints_only] \
  O [get_fanin -to [get_ports op_*] -flat -only_cells -startpoints_only]]

set port_rows {}
set offsets {}
set file [open $out/port_registers.rpt w]
puts $file "group level register arrival_ps"
dict for {group cells} $port_cells {
  set by_level {}
  set other 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $arrivals core_clk $name]} { incr other; continue }
    set arrival [dict get $arrivals core_clk $name]
    dict lappend by_level [level $name] $arrival
    puts $file [format "%s %s %s %.1f" $group [level $name] $name $arrival]
  }
  foreach name [concat $partitions top] {
    if {![dict exists $by_level $name]} {
      if {$name ne "top"} { fail "no $group register of $name is found from the top's ports in $corner $mode" }
      continue
    }
    lassign [spread [dict get $by_level $name]] count low high average
    lappend port_rows [format "%-8s %-5s %9d %8.1f %8.1f %8.1f %+9.1f %+9.1f" $name $group $count $low $high $average \
      [expr {$low - $mean}] [expr {$high - $mean}]]
    lappend offsets [expr {$low - $mean}] [expr {$high - $mean}]
  }
  if {$other} { lappend port_rows "$other $group cells on those paths have no core_clk arrival" }
}
close $file
append figures [format " port_offset %+.1f %+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
if {$top_spef eq "none"} { append figures " (no top parasitics)" }

# Summary
set file [open $out/summary.txt w]
puts $file "Flat timing of wcs_top, $corner corner, $mode mode"
if {$top_spef eq "none"} {
  puts $file ""
  puts $file "*** NO TOP PARASITICS: every net of the top is timed on pin capacitance alone. ***"
  puts $file "*** The slack and clock figures below do not hold for the routed top.           ***"
}
puts $file ""
puts $file "Inputs"
puts $file "  top netlist        $top_netlist"
puts $file "  top SPEF           $top_spef"
puts $file "  partition netlist  $vrf_netlist"
puts $file "  partition SPEF     $vrf_spef (each of $partitions)"
puts $file "  SDC                $sdc"
puts $file "  cells              $cell_count, of which $partition_cell_count in each partition"
puts $file "  run time           [expr {[clock seconds] - $started}] s"
puts $file ""
puts $file "Parasitic annotation of drivers that reach a load (at least $min_annotated% needed)"
puts $file [format "%-8s %8s %8s %9s" level drivers without annotated]
puts $file [join $annotation_rows \n]
puts $file ""
puts $file "Slack (ps)"
puts $file [format "%-6s %10s %12s %9s" check WNS TNS violating]
puts $file [join $slack_rows \n]
puts $file [join $worst_rows \n]
puts $file ""
puts $file "Worst path of each structure that the specification names as the timing risk (ps)"
puts $file [format "%-6s %-17s %9s  %s" check structure slack "startpoint -> endpoint"]
puts $file [join $group_rows \n]
puts $file ""
puts $file "Partition port registers: clock arrival, and its offset from the mean of all $register_count core_clk registers ([format %.1f $mean] ps)"
puts $file [format "%-8s %-5s %9s %8s %8s %8s %9s %9s" level group registers min max mean "min off" "max off"]
puts $file [join $port_rows \n]
puts $file ""
puts $file "Clock insertion delay at the registers of each level, with its skew as max minus min (ps)"
puts $file [format "%-8s %-8s %9s %8s %8s %8s %8s" clock level registers min max mean skew]
puts $file [join $level_rows \n]
if {[dict size $unclocked]} {
  puts $file ""
  puts $file "Registers with no clock on their active edge, and so with no checks (unclocked_registers.rpt)"
  dict for {name count} $unclocked { puts $file [format "%-8s %9d" $name $count] }
}
close $file

set file [open $out/figures.txt w]
puts $file $figures
close $file

# Verdict
puts "FLAT FIGURES: $figures"
if {$top_spef eq "none"} { puts "FLAT WARNING: no parasitics for the top in $corner $mode, so its figures do not hold for the routed top" }
if {[dict size $unclocked]} {
  fail "[tcl::mathop::+ {*}[dict values $unclocked]] registers have no clock on their active edge in $corner $mode, see $out/unclocked_registers.rpt"
}
set far {}
if {$offset_limit > 0} {
  foreach offset $offsets {
    if {abs($offset) > $offset_limit} { lappend far [format %+.1f $offset] }
  }
}
if {[llength $far]} {
  puts "FLAT FAIL: port register offset beyond $offset_limit ps from the mean in $corner $mode ([join $far {, }])"
  exit 2
}
if {[llength $negative] && $fail_on_slack} {
  puts "FLAT FAIL: negative slack in $corner $mode ([join $negative {, }])"
  exit 2
}
puts "FLAT DONE: $out/summary.txt, [expr {[clock seconds] - $started}] s"
