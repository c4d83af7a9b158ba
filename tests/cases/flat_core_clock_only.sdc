# wcs_top with core_clk alone, so that the ring registers are not clocked
create_clock -name core_clk -period 909 [get_ports clk]
