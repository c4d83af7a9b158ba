# wcs_top at a 100 ps core clock, which no path meets
create_clock -name core_clk -period 100 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
