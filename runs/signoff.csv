name,figure,value
wcs_top,bench_read_latency,5
wcs_top,bench_swap_cycles,141
wcs_top,bench_swap_cycles_one_bank,138
wcs_top,bench_swap_cycles_two_in_10,171
wcs_top,cell_area_um2,4206.1
wcs_top,core_area_um2,216467
wcs_top,die_area_um2,218718
wcs_top,excepted_endpoints,1343
wcs_top,exceptions,19
wcs_top,hold_slack_ns,0.009608
wcs_top,max_delays_ns,10.909
wcs_top,period_ns,0.909
wcs_top,power_mw,331.229
wcs_top,setup_slack_ns,0.043613
wcs_top,synth_cells,17454
wcs_top,timed_endpoints,25244
wcs_top,wire_length_um,965511
wcs_top-eco,bench_read_latency,5
wcs_top-eco,bench_swap_cycles,141
wcs_top-eco,bench_swap_cycles_one_bank,138
wcs_top-eco,bench_swap_cycles_two_in_10,171
wcs_top-eco,cell_area_um2,4237.88
wcs_top-eco,core_area_um2,216467
wcs_top-eco,die_area_um2,218718
wcs_top-eco,eco_changed_pct,4.76367
wcs_top-eco,excepted_endpoints,1343
wcs_top-eco,exceptions,19
wcs_top-eco,hold_slack_ns,0.010047
wcs_top-eco,max_delays_ns,10.909
wcs_top-eco,period_ns,0.909
wcs_top-eco,power_mw,335.065
wcs_top-eco,setup_slack_ns,0.008941
wcs_top-eco,synth_cells,17454
wcs_top-eco,timed_endpoints,25244
wcs_top-eco,wire_length_um,968026
wcs_vrf,bench_read_latency,5
wcs_vrf,bench_swap_cycles,141
wcs_vrf,bench_swap_cycles_one_bank,138
wcs_vrf,bench_swap_cycles_two_in_10,171
wcs_vrf,cell_area_um2,4714.55
wcs_vrf,core_area_um2,29012.7
wcs_vrf,die_area_um2,30041.4
wcs_vrf,excepted_endpoints,0
wcs_vrf,exceptions,2
wcs_vrf,hold_slack_ns,0.002072
wcs_vrf,period_ns,0.909
wcs_vrf,power_mw,62.1234
wcs_vrf,setup_slack_ns,0.009219
wcs_vrf,synth_cells,19562
wcs_vrf,timed_endpoints,36337
wcs_vrf,wire_length_um,509258
wcs_vrf-eco,bench_read_latency,5
wcs_vrf-eco,bench_swap_cycles,141
wcs_vrf-eco,bench_swap_cycles_one_bank,138
wcs_vrf-eco,bench_swap_cycles_two_in_10,171
wcs_vrf-eco,cell_area_um2,4728.56
wcs_vrf-eco,core_area_um2,29012.7
wcs_vrf-eco,die_area_um2,30041.4
wcs_vrf-eco,eco_changed_pct,1.16072
wcs_vrf-eco,excepted_endpoints,0
wcs_vrf-eco,exceptions,2
wcs_vrf-eco,hold_slack_ns,0.003512
wcs_vrf-eco,period_ns,0.909
wcs_vrf-eco,power_mw,62.7389
wcs_vrf-eco,setup_slack_ns,0.018984
wcs_vrf-eco,synth_cells,19562
wcs_vrf-eco,timed_endpoints,36337
wcs_vrf-eco,wire_length_um,508095
wcs_vrf_tf12,bench_read_latency,5
wcs_vrf_tf12,bench_swap_cycles,141
wcs_vrf_tf12,bench_swap_cycles_one_bank,138
wcs_vrf_tf12,bench_swap_cycles_two_in_10,171
wcs_vrf_tf12,cell_area_um2,4851.31
wcs_vrf_tf12,core_area_um2,29012.7
wcs_vrf_tf12,die_area_um2,30041.4
wcs_vrf_tf12,excepted_endpoints,0
wcs_vrf_tf12,exceptions,2
wcs_vrf_tf12,hold_slack_ns,0.001172
wcs_vrf_tf12,period_ns,0.909
wcs_vrf_tf12,power_mw,61.8981
wcs_vrf_tf12,setup_slack_ns,0.012658
wcs_vrf_tf12,synth_cells,19562
wcs_vrf_tf12,timed_endpoints,35410
wcs_vrf_tf12,wire_length_um,502381
