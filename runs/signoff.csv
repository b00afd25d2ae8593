name,figure,value
lmd,bench_row_cycles,129
lmd,cell_area_um2,673050
lmd,core_area_um2,3.45394e+06
lmd,die_area_um2,3.62046e+06
lmd,excepted_endpoints,10
lmd,exceptions,7
lmd,hold_slack_ns,0.067788
lmd,max_delays_ns,7
lmd,period_ns,7.407
lmd,power_mw,53.3404
lmd,setup_slack_ns,0.583228
lmd,synth_cells,27487
lmd,timed_endpoints,26104
lmd,wire_length_um,2.5152e+06
lmd_b,bench_row_cycles,129
lmd_b,cell_area_um2,673598
lmd_b,core_area_um2,3.45394e+06
lmd_b,die_area_um2,3.62046e+06
lmd_b,eco_changed_cells,8
lmd_b,excepted_endpoints,10
lmd_b,exceptions,7
lmd_b,hold_slack_ns,0.047125
lmd_b,max_delays_ns,7
lmd_b,period_ns,7.407
lmd_b,power_mw,53.3473
lmd_b,setup_slack_ns,0.585082
lmd_b,synth_cells,27487
lmd_b,timed_endpoints,26104
lmd_b,wire_length_um,2.51426e+06
lmd_b1,bench_row_cycles,129
lmd_b1,cell_area_um2,673598
lmd_b1,core_area_um2,3.45394e+06
lmd_b1,die_area_um2,3.62046e+06
lmd_b1,excepted_endpoints,10
lmd_b1,exceptions,7
lmd_b1,hold_slack_ns,0.041559
lmd_b1,max_delays_ns,7
lmd_b1,period_ns,7.407
lmd_b1,power_mw,53.35
lmd_b1,setup_slack_ns,0.584971
lmd_b1,synth_cells,27573
lmd_b1,timed_endpoints,26122
lmd_b1,wire_length_um,2.54297e+06
lmd_c,bench_row_cycles,129
lmd_c,cell_area_um2,688044
lmd_c,core_area_um2,3.45394e+06
lmd_c,die_area_um2,3.62046e+06
lmd_c,excepted_endpoints,10
lmd_c,exceptions,7
lmd_c,hold_slack_ns,0.035446
lmd_c,max_delays_ns,6
lmd_c,period_ns,6.25
lmd_c,power_mw,65.348
lmd_c,setup_slack_ns,0.032145
lmd_c,synth_cells,27953
lmd_c,timed_endpoints,26644
lmd_c,wire_length_um,2.6479e+06
lmd_c1,bench_row_cycles,129
lmd_c1,cell_area_um2,686582
lmd_c1,core_area_um2,3.45394e+06
lmd_c1,die_area_um2,3.62046e+06
lmd_c1,excepted_endpoints,10
lmd_c1,exceptions,7
lmd_c1,hold_slack_ns,0.039396
lmd_c1,max_delays_ns,6
lmd_c1,period_ns,6.25
lmd_c1,power_mw,51.0364
lmd_c1,setup_slack_ns,0.011849
lmd_c1,synth_cells,28119
lmd_c1,timed_endpoints,26687
lmd_c1,wire_length_um,2.56864e+06
lmd_d,bench_row_cycles,129
lmd_d,cell_area_um2,689552
lmd_d,core_area_um2,2.57276e+06
lmd_d,die_area_um2,2.71677e+06
lmd_d,excepted_endpoints,10
lmd_d,exceptions,7
lmd_d,hold_slack_ns,0.04628
lmd_d,max_delays_ns,6
lmd_d,period_ns,6.25
lmd_d,power_mw,50.6542
lmd_d,setup_slack_ns,0.075823
lmd_d,synth_cells,28119
lmd_d,timed_endpoints,26687
lmd_d,wire_length_um,2.56834e+06
lmd_e,bench_row_cycles,129
lmd_e,cell_area_um2,668723
lmd_e,core_area_um2,2.57276e+06
lmd_e,die_area_um2,2.71677e+06
lmd_e,excepted_endpoints,350
lmd_e,exceptions,9
lmd_e,hold_slack_ns,0.060777
lmd_e,max_delays_ns,6
lmd_e,multicycles,3
lmd_e,period_ns,6.25
lmd_e,power_mw,45.2438
lmd_e,setup_slack_ns,0.051984
lmd_e,synth_cells,27990
lmd_e,timed_endpoints,26152
lmd_e,wire_length_um,2.27881e+06
