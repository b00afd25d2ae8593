name,figure,value
lmd,bench_row_cycles,129
lmd,cell_area_um2,652876
lmd,core_area_um2,3.45394e+06
lmd,die_area_um2,3.62046e+06
lmd,excepted_endpoints,10
lmd,exceptions,7
lmd,hold_slack_ns,0.073322
lmd,max_delays_ns,7
lmd,period_ns,7.407
lmd,power_mw,52.96
lmd,setup_slack_ns,0.543177
lmd,synth_cells,27487
lmd,timed_endpoints,25888
lmd,wire_length_um,2.44014e+06
lmd_b,bench_row_cycles,129
lmd_b,cell_area_um2,653453
lmd_b,core_area_um2,3.45394e+06
lmd_b,die_area_um2,3.62046e+06
lmd_b,eco_changed_cells,6
lmd_b,excepted_endpoints,10
lmd_b,exceptions,7
lmd_b,hold_slack_ns,0.069745
lmd_b,max_delays_ns,7
lmd_b,period_ns,7.407
lmd_b,power_mw,52.9682
lmd_b,setup_slack_ns,0.542939
lmd_b,synth_cells,27487
lmd_b,timed_endpoints,25888
lmd_b,wire_length_um,2.4407e+06
