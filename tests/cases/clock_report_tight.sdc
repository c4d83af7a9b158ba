# wcs_vrf clock with a 20 ps clock-path slew limit, which the routed partition tree misses at both corners

create_clock -name core_clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_max_transition -clock_path 20 [get_clocks core_clk]
