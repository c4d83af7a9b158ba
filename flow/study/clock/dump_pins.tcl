# Clock arrival and slew at the listed pins, as the SDC would time them

foreach library $::env(STUDY_LIBS) {
  read_liberty $library
}
read_verilog $::env(STUDY_VERILOG)
link_design $::env(STUDY_TOP)
read_spef $::env(STUDY_SPEF)

# Test benches with several structures give each its own input.
create_clock -name core_clk -period 909 [all_inputs]
set_propagated_clock [all_clocks]
if {$::env(STUDY_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
if {$::env(STUDY_INPUT_SLEW) ne ""} {
  set_input_transition $::env(STUDY_INPUT_SLEW) [all_inputs]
}
if {$::env(STUDY_DERATE)} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Late arrival of the rising edge, in ps
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [format %.3f [sta::time_sta_ui [$path arrival]]]
}

sta::worst_slack_cmd max
set pins [open $::env(STUDY_PINS)]
set dump [open $::env(STUDY_DUMP) w]
puts $dump "pin,arrival,slew"
while {[gets $pins name] >= 0} {
  if {$name eq "clk"} {
    set arrival [rise_arrival [sta::find_pin clk]]
    set slew [get_property [get_ports clk] slew_max]
  } else {
    set pin [get_pins $name]
    set arrival [rise_arrival $pin]
    set slew [get_property $pin slew_max]
  }
  puts $dump "$name,$arrival,[format %.3f $slew]"
}
close $dump
close $pins
