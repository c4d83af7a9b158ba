name,figure,value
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
