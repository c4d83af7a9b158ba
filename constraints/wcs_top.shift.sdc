# wcs_top scan shift mode, times in ps and loads in fF

# Clocks
# Both clocks shift at 10 ns and stay asynchronous to each other.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock edges
# Sign-off holds register clock pins to 60 ps at the typical corner; 100 ps at
# the slow corner is the same edge with the slow cells and wires.
set_max_transition -clock_path 100 [all_clocks]

# Scan enable
# The synthesized netlist has no scan flops yet and gets no constant.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
  # SE is held at 1 on the scan flops rather than on the scan_en port, because
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1 and the
  # registers behind the clock gates would have no checks.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The store macros have a typical view only, so their delays and checks get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# Port drivers and loads
# Every port faces a neighbouring block of the compute unit, which drives it from
# a port buffer and loads it with one buffer input and about 20 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 35 run on core_clk through the partitions and the top's core
# flops, and chain 36 on ring_clk. The tester gives each side 4 ns.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[36]}]

# scan_en stands still while shifting and reaches clock gates of both clocks,
# so it takes the scan inputs' budget on each.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Functional ports keep their budgets, so that shift paths through them stay timed.
set_input_delay {*}$core_outside -max 365 [get_ports {issue_* wb_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {issue_* wb_*}]
set_output_delay {*}$core_outside -max 410 [get_ports op_*]
set_output_delay {*}$core_outside -min 0 [get_ports op_*]
set_input_delay {*}$core_outside -max 455 [get_ports swap_cmd_*]
set_input_delay {*}$core_outside -min 0 [get_ports swap_cmd_*]
set_output_delay {*}$core_outside -max 410 [get_ports swap_st_*]
set_output_delay {*}$core_outside -min 0 [get_ports swap_st_*]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Resets
# rst_n and ring_rst_n are asserted with no relation to either clock and reach
# only the clear pins of their two-flop synchronizers, which release them on the
# clock. Each path is bounded to one period of its clock instead of timed to an
# edge, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer, or
# handshake data held stable while its request crosses, so no edge pair is timed.
# The paths are bounded to one period of the destination clock instead.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
