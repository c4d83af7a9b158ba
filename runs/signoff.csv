name,figure,value
wcs_top,bench_read_latency,5
wcs_top,bench_swap_cycles,141
wcs_top,bench_swap_cycles_one_bank,138
wcs_top,bench_swap_cycles_two_in_10,171
wcs_top,cell_area_um2,3353.6
wcs_top,core_area_um2,216467
wcs_top,die_area_um2,218718
wcs_top,excepted_endpoints,1109
wcs_top,exceptions,19
wcs_top,hold_slack_ns,-0.012439
wcs_top,max_delays_ns,10.909
wcs_top,period_ns,0.909
wcs_top,power_mw,327.587
wcs_top,setup_slack_ns,-0.024384
wcs_top,synth_cells,16269
wcs_top,timed_endpoints,23977
wcs_top,wire_length_um,1.01033e+06
wcs_vrf,bench_read_latency,5
wcs_vrf,bench_swap_cycles,141
wcs_vrf,bench_swap_cycles_one_bank,138
wcs_vrf,bench_swap_cycles_two_in_10,171
wcs_vrf,cell_area_um2,5432.71
wcs_vrf,core_area_um2,29012.7
wcs_vrf,die_area_um2,30041.4
wcs_vrf,excepted_endpoints,0
wcs_vrf,exceptions,2
wcs_vrf,hold_slack_ns,0.000269
wcs_vrf,period_ns,0.909
wcs_vrf,power_mw,61.3999
wcs_vrf,setup_slack_ns,-0.0168
wcs_vrf,synth_cells,19562
wcs_vrf,timed_endpoints,33892
wcs_vrf,wire_length_um,524006
