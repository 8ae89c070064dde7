name,figure,value
mre,bench_copies_per_cycle,4.467
mre,bench_window_end_ns,200252
mre,bench_window_start_ns,187202
mre,cell_area_um2,873527
mre,core_area_um2,5.19281e+06
mre,die_area_um2,5.29494e+06
mre,excepted_endpoints,28800
mre,exceptions,16
mre,hold_slack_ns,-0.019919
mre,max_delays_ns,8
mre,period_ns,8.7
mre,power_mw,92.6287
mre,setup_slack_ns,0.087284
mre,synth_cells,41601
mre,timed_endpoints,61999
mre,wire_length_um,4.82358e+06
