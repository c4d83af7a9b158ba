# wcs_vrf shift with scan_en held at the port, which leaves the registers behind the clock gates without checks

create_clock -name core_clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
source constraints/common.sdc
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
