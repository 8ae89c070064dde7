name,figure,value
mre,bench_copies_per_cycle,4.467
mre,bench_window_end_ns,200252
mre,bench_window_start_ns,187202
mre,cell_area_um2,899915
mre,core_area_um2,5.19281e+06
mre,die_area_um2,5.29494e+06
mre,excepted_endpoints,29192
mre,exceptions,17
mre,hold_slack_ns,0.041566
mre,max_delays_ns,8
mre,period_ns,8.7
mre,power_mw,93.9416
mre,setup_slack_ns,0.229185
mre,synth_cells,41718
mre,timed_endpoints,69059
mre,wire_length_um,4.9794e+06
mre-mask,bench_copies_per_cycle,4.467
mre-mask,bench_window_end_ns,200252
mre-mask,bench_window_start_ns,187202
mre-mask,cell_area_um2,880298
mre-mask,core_area_um2,5.19281e+06
mre-mask,die_area_um2,5.29494e+06
mre-mask,eco_cells_pct,1.2269
mre-mask,excepted_endpoints,29320
mre-mask,exceptions,16
mre-mask,hold_slack_ns,0.049316
mre-mask,max_delays_ns,8
mre-mask,period_ns,8.7
mre-mask,power_mw,93.1307
mre-mask,setup_slack_ns,0.116716
mre-mask,synth_cells,41754
mre-mask,timed_endpoints,62467
mre-mask,wire_length_um,4.98639e+06
mre-r120,bench_copies_per_cycle,4.467
mre-r120,bench_window_end_ns,200252
mre-r120,bench_window_start_ns,187202
mre-r120,cell_area_um2,904789
mre-r120,core_area_um2,5.19281e+06
mre-r120,die_area_um2,5.29494e+06
mre-r120,eco_cells_pct,1.17195
mre-r120,excepted_endpoints,29192
mre-r120,exceptions,17
mre-r120,hold_slack_ns,0.051051
mre-r120,max_delays_ns,8
mre-r120,period_ns,8.33
mre-r120,power_mw,97.5701
mre-r120,setup_slack_ns,0.20033
mre-r120,synth_cells,41718
mre-r120,timed_endpoints,69059
mre-r120,wire_length_um,4.98138e+06
mre-r120-mask,bench_copies_per_cycle,4.467
mre-r120-mask,bench_window_end_ns,200252
mre-r120-mask,bench_window_start_ns,187202
mre-r120-mask,cell_area_um2,886113
mre-r120-mask,core_area_um2,5.19281e+06
mre-r120-mask,die_area_um2,5.29494e+06
mre-r120-mask,eco_cells_pct,2.39319
mre-r120-mask,excepted_endpoints,29320
mre-r120-mask,exceptions,16
mre-r120-mask,hold_slack_ns,0.045354
mre-r120-mask,max_delays_ns,8
mre-r120-mask,period_ns,8.33
mre-r120-mask,power_mw,96.7644
mre-r120-mask,setup_slack_ns,0.2472
mre-r120-mask,synth_cells,41754
mre-r120-mask,timed_endpoints,62467
mre-r120-mask,wire_length_um,4.98992e+06
