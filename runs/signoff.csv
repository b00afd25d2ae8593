name,figure,value
lmd,bench_row_cycles,129
lmd,cell_area_um2,670394
lmd,core_area_um2,3.45394e+06
lmd,die_area_um2,3.62046e+06
lmd,excepted_endpoints,10
lmd,exceptions,7
lmd,hold_slack_ns,0.079744
lmd,max_delays_ns,7
lmd,period_ns,7.407
lmd,power_mw,53.8351
lmd,setup_slack_ns,0.600306
lmd,synth_cells,27497
lmd,timed_endpoints,26109
lmd,wire_length_um,2.50866e+06
lmd_b,bench_row_cycles,129
lmd_b,cell_area_um2,670807
lmd_b,core_area_um2,3.45394e+06
lmd_b,die_area_um2,3.62046e+06
lmd_b,eco_changed_cells,4
lmd_b,excepted_endpoints,10
lmd_b,exceptions,7
lmd_b,hold_slack_ns,0.059763
lmd_b,max_delays_ns,7
lmd_b,period_ns,7.407
lmd_b,power_mw,53.842
lmd_b,setup_slack_ns,0.600289
lmd_b,synth_cells,27497
lmd_b,timed_endpoints,26109
lmd_b,wire_length_um,2.50948e+06
lmd_b1,bench_row_cycles,129
lmd_b1,cell_area_um2,670807
lmd_b1,core_area_um2,3.45394e+06
lmd_b1,die_area_um2,3.62046e+06
lmd_b1,excepted_endpoints,10
lmd_b1,exceptions,7
lmd_b1,hold_slack_ns,0.059763
lmd_b1,max_delays_ns,7
lmd_b1,period_ns,7.407
lmd_b1,power_mw,53.8409
lmd_b1,setup_slack_ns,0.600195
lmd_b1,synth_cells,27565
lmd_b1,timed_endpoints,26127
lmd_b1,wire_length_um,2.52766e+06
lmd_c,bench_row_cycles,129
lmd_c,cell_area_um2,679369
lmd_c,core_area_um2,3.45394e+06
lmd_c,die_area_um2,3.62046e+06
lmd_c,excepted_endpoints,10
lmd_c,exceptions,7
lmd_c,hold_slack_ns,0.05419
lmd_c,max_delays_ns,6
lmd_c,period_ns,6.25
lmd_c,power_mw,62.2114
lmd_c,setup_slack_ns,0.027169
lmd_c,synth_cells,28026
lmd_c,timed_endpoints,26649
lmd_c,wire_length_um,2.56599e+06
lmd_c1,bench_row_cycles,129
lmd_c1,cell_area_um2,692128
lmd_c1,core_area_um2,3.45394e+06
lmd_c1,die_area_um2,3.62046e+06
lmd_c1,excepted_endpoints,10
lmd_c1,exceptions,7
lmd_c1,hold_slack_ns,0.078935
lmd_c1,max_delays_ns,6
lmd_c1,period_ns,6.25
lmd_c1,power_mw,51.3804
lmd_c1,setup_slack_ns,0.088191
lmd_c1,synth_cells,28084
lmd_c1,timed_endpoints,26692
lmd_c1,wire_length_um,2.63467e+06
lmd_d,bench_row_cycles,129
lmd_d,cell_area_um2,678671
lmd_d,core_area_um2,2.57276e+06
lmd_d,die_area_um2,2.71677e+06
lmd_d,excepted_endpoints,10
lmd_d,exceptions,7
lmd_d,hold_slack_ns,0.077198
lmd_d,max_delays_ns,6
lmd_d,period_ns,6.25
lmd_d,power_mw,46.7794
lmd_d,setup_slack_ns,0.012466
lmd_d,synth_cells,28084
lmd_d,timed_endpoints,26692
lmd_d,wire_length_um,2.5047e+06
lmd_e,bench_row_cycles,129
lmd_e,cell_area_um2,666070
lmd_e,core_area_um2,2.57276e+06
lmd_e,die_area_um2,2.71677e+06
lmd_e,excepted_endpoints,350
lmd_e,exceptions,9
lmd_e,hold_slack_ns,0.075542
lmd_e,max_delays_ns,6
lmd_e,multicycles,3
lmd_e,period_ns,6.25
lmd_e,power_mw,45.1741
lmd_e,setup_slack_ns,0.044372
lmd_e,synth_cells,28103
lmd_e,timed_endpoints,26157
lmd_e,wire_length_um,2.31171e+06
