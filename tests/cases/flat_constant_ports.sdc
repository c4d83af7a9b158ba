# wcs_top with its west ports tied off, so that no path leads to the I registers
create_clock -name core_clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_case_analysis 0 [get_ports {issue_* wb_*}]
