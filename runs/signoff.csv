name,figure,value
bottom_tracker,bench_busy_end_ns,436359
bottom_tracker,bench_busy_start_ns,209.6
bottom_tracker,bench_idle_end_ns,463226
bottom_tracker,bench_idle_start_ns,437426
bottom_tracker,bench_ping_cycles,33809
bottom_tracker,cell_area_um2,1.23744e+06
bottom_tracker,core_area_um2,3.28107e+06
bottom_tracker,die_area_um2,3.36063e+06
bottom_tracker,excepted_endpoints,396
bottom_tracker,exceptions,10
bottom_tracker,hold_slack_ns,0.083102
bottom_tracker,max_delays_ns,6.45
bottom_tracker,period_ns,6.45
bottom_tracker,power_mw,78.8468
bottom_tracker,setup_slack_ns,0.334187
bottom_tracker,synth_cells,52744
bottom_tracker,timed_endpoints,45193
bottom_tracker,wire_length_um,4.69688e+06
