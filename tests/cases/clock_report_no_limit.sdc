# wcs_vrf clock with no clock-path slew limit, which clock_report must refuse

create_clock -name core_clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
