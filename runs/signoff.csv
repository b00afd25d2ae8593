name,figure,value
lmd,bench_row_cycles,129
lmd,cell_area_um2,657410
lmd,core_area_um2,3.45394e+06
lmd,die_area_um2,3.62046e+06
lmd,excepted_endpoints,10
lmd,exceptions,7
lmd,hold_slack_ns,0.03652
lmd,max_delays_ns,7
lmd,period_ns,7.407
lmd,power_mw,51.5005
lmd,setup_slack_ns,0.485933
lmd,synth_cells,27487
lmd,timed_endpoints,25888
lmd,wire_length_um,3.31207e+06
lmd_b,bench_row_cycles,129
lmd_b,cell_area_um2,663294
lmd_b,core_area_um2,3.45394e+06
lmd_b,die_area_um2,3.62046e+06
lmd_b,eco_changed_cells,260
lmd_b,excepted_endpoints,10
lmd_b,exceptions,7
lmd_b,hold_slack_ns,0.042934
lmd_b,max_delays_ns,7
lmd_b,period_ns,7.407
lmd_b,power_mw,51.5974
lmd_b,setup_slack_ns,0.487428
lmd_b,synth_cells,27487
lmd_b,timed_endpoints,25888
lmd_b,wire_length_um,3.31826e+06
