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
bottom_tracker_170,bench_busy_end_ns,397838
bottom_tracker_170,bench_busy_start_ns,208.7
bottom_tracker_170,bench_idle_end_ns,422366
bottom_tracker_170,bench_idle_start_ns,398846
bottom_tracker_170,bench_ping_cycles,33811
bottom_tracker_170,cell_area_um2,1.33045e+06
bottom_tracker_170,core_area_um2,3.28107e+06
bottom_tracker_170,die_area_um2,3.36063e+06
bottom_tracker_170,excepted_endpoints,464
bottom_tracker_170,exceptions,10
bottom_tracker_170,hold_slack_ns,0.085973
bottom_tracker_170,max_delays_ns,5.88
bottom_tracker_170,period_ns,5.88
bottom_tracker_170,power_mw,91.5775
bottom_tracker_170,setup_slack_ns,0.111514
bottom_tracker_170,synth_cells,54475
bottom_tracker_170,timed_endpoints,49820
bottom_tracker_170,wire_length_um,4.67353e+06
bottom_tracker_170b,bench_busy_end_ns,397838
bottom_tracker_170b,bench_busy_start_ns,208.7
bottom_tracker_170b,bench_idle_end_ns,422366
bottom_tracker_170b,bench_idle_start_ns,398846
bottom_tracker_170b,bench_ping_cycles,33811
bottom_tracker_170b,cell_area_um2,1.34637e+06
bottom_tracker_170b,core_area_um2,3.28107e+06
bottom_tracker_170b,die_area_um2,3.36063e+06
bottom_tracker_170b,excepted_endpoints,464
bottom_tracker_170b,exceptions,10
bottom_tracker_170b,hold_slack_ns,0.136549
bottom_tracker_170b,max_delays_ns,5.88
bottom_tracker_170b,period_ns,5.88
bottom_tracker_170b,power_mw,90.0779
bottom_tracker_170b,setup_slack_ns,0.144277
bottom_tracker_170b,synth_cells,54546
bottom_tracker_170b,timed_endpoints,49871
bottom_tracker_170b,wire_length_um,4.99008e+06
bottom_tracker_170c,bench_busy_end_ns,397838
bottom_tracker_170c,bench_busy_start_ns,208.7
bottom_tracker_170c,bench_idle_end_ns,422366
bottom_tracker_170c,bench_idle_start_ns,398846
bottom_tracker_170c,bench_ping_cycles,33811
bottom_tracker_170c,cell_area_um2,1.38995e+06
bottom_tracker_170c,core_area_um2,3.28107e+06
bottom_tracker_170c,die_area_um2,3.36063e+06
bottom_tracker_170c,excepted_endpoints,464
bottom_tracker_170c,exceptions,10
bottom_tracker_170c,hold_slack_ns,0.13005
bottom_tracker_170c,max_delays_ns,5.88
bottom_tracker_170c,period_ns,5.88
bottom_tracker_170c,power_mw,66.7593
bottom_tracker_170c,setup_slack_ns,0.198684
bottom_tracker_170c,synth_cells,58295
bottom_tracker_170c,timed_endpoints,50711
bottom_tracker_170c,wire_length_um,5.73432e+06
bottom_tracker_alarm,bench_busy_end_ns,436359
bottom_tracker_alarm,bench_busy_start_ns,209.6
bottom_tracker_alarm,bench_idle_end_ns,463226
bottom_tracker_alarm,bench_idle_start_ns,437426
bottom_tracker_alarm,bench_ping_cycles,33809
bottom_tracker_alarm,cell_area_um2,1.2457e+06
bottom_tracker_alarm,core_area_um2,3.28107e+06
bottom_tracker_alarm,die_area_um2,3.36063e+06
bottom_tracker_alarm,excepted_endpoints,464
bottom_tracker_alarm,exceptions,10
bottom_tracker_alarm,hold_slack_ns,0.084714
bottom_tracker_alarm,max_delays_ns,6.45
bottom_tracker_alarm,period_ns,6.45
bottom_tracker_alarm,power_mw,78.9712
bottom_tracker_alarm,setup_slack_ns,0.34112
bottom_tracker_alarm,synth_cells,52930
bottom_tracker_alarm,timed_endpoints,45556
bottom_tracker_alarm,wire_length_um,4.77769e+06
bottom_tracker_ping_number,bench_busy_end_ns,397838
bottom_tracker_ping_number,bench_busy_start_ns,208.7
bottom_tracker_ping_number,bench_idle_end_ns,422366
bottom_tracker_ping_number,bench_idle_start_ns,398846
bottom_tracker_ping_number,bench_ping_cycles,33811
bottom_tracker_ping_number,cell_area_um2,1.33045e+06
bottom_tracker_ping_number,core_area_um2,3.28107e+06
bottom_tracker_ping_number,die_area_um2,3.36063e+06
bottom_tracker_ping_number,excepted_endpoints,464
bottom_tracker_ping_number,exceptions,10
bottom_tracker_ping_number,hold_slack_ns,0.085973
bottom_tracker_ping_number,max_delays_ns,5.88
bottom_tracker_ping_number,period_ns,5.88
bottom_tracker_ping_number,power_mw,91.5775
bottom_tracker_ping_number,setup_slack_ns,0.111512
bottom_tracker_ping_number,synth_cells,54521
bottom_tracker_ping_number,timed_endpoints,49835
bottom_tracker_ping_number,wire_length_um,4.67507e+06
