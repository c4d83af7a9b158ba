# wcs_vrf constraints shared by the func and shift modes, read after the clock and case analysis

# Clock margins
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Clock edges
# Sign-off holds register clock pins to 60 ps at the typical corner; 100 ps at
# the slow corner is the same edge with the slow cells and wires.
set_max_transition -clock_path 100 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so their delays and checks get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# The top drives and loads every pin of the partition with its own port buffers
# or repeaters, so inputs see a BUFx2 and outputs about one buffer input and a
# short channel wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk rst_n scan_en scan_in* issue_* wb_* sw_cmd_* sw_phase* sw_in_valid sw_in_row* sw_in_data*}]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West face, issue and write-back
# The top gives these 365 ps outside the chip, and its port buffer and a channel
# of at most 10 um add about 35 ps.
set_input_delay {*}$outside -max 400 [get_ports {issue_* wb_*}]
set_input_delay {*}$outside -min 0 [get_ports {issue_* wb_*}]

# East face, operands
# 410 ps outside the chip plus about 35 ps for the top's buffer and channel.
set_output_delay {*}$outside -max 445 [get_ports op_*]
set_output_delay {*}$outside -min 0 [get_ports op_*]

# North face, swap interface and reset
# These inputs come from top registers up to about 400 um away.
set_input_delay {*}$outside -max 450 [get_ports {rst_n sw_cmd_* sw_phase* sw_in_valid sw_in_row* sw_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n sw_cmd_* sw_phase* sw_in_valid sw_in_row* sw_in_data*}]

# These outputs reach a swap macro or a top register at the next edge across the
# same distance, so they keep 55% of the 909 ps period.
set_output_delay {*}$outside -max 500 [get_ports {sw_out_* sw_drain_done sw_in_credit sw_fill_done}]
set_output_delay {*}$outside -min 0 [get_ports {sw_out_* sw_drain_done sw_in_credit sw_fill_done}]
