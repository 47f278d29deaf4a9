name,figure,value
donkey_chk,bench_branches_per_cycle,2
donkey_chk,bench_load_latency_max,5
donkey_chk,bench_loads_per_cycle,2
donkey_chk,bench_store_latency_max,3
donkey_chk,bench_stores_per_cycle,2
donkey_chk,bench_window_end_ns,3240
donkey_chk,bench_window_start_ns,240
donkey_chk,cell_area_um2,7994.75
donkey_chk,core_area_um2,20404.5
donkey_chk,die_area_um2,22078.1
donkey_chk,excepted_endpoints,1674
donkey_chk,exceptions,12
donkey_chk,hold_slack_ns,0.005593
donkey_chk,max_delays_ns,1
donkey_chk,period_ns,1
donkey_chk,power_mw,161.348
donkey_chk,setup_slack_ns,0.072836
donkey_chk,synth_cells,47526
donkey_chk,timed_endpoints,35781
donkey_chk,wire_length_um,643477
donkey_chk_1050,bench_branches_per_cycle,2
donkey_chk_1050,bench_load_latency_max,5
donkey_chk_1050,bench_loads_per_cycle,2
donkey_chk_1050,bench_store_latency_max,3
donkey_chk_1050,bench_stores_per_cycle,2
donkey_chk_1050,bench_window_end_ns,3240
donkey_chk_1050,bench_window_start_ns,240
donkey_chk_1050,cell_area_um2,7994.75
donkey_chk_1050,core_area_um2,20404.5
donkey_chk_1050,die_area_um2,22078.1
donkey_chk_1050,excepted_endpoints,1674
donkey_chk_1050,exceptions,12
donkey_chk_1050,hold_slack_ns,0.005593
donkey_chk_1050,max_delays_ns,0.952
donkey_chk_1050,period_ns,0.952
donkey_chk_1050,power_mw,167.714
donkey_chk_1050,setup_slack_ns,0.0254
donkey_chk_1050,synth_cells,47526
donkey_chk_1050,timed_endpoints,35781
donkey_chk_1050,wire_length_um,643477
donkey_chk_eco,bench_branches_per_cycle,2
donkey_chk_eco,bench_load_latency_max,5
donkey_chk_eco,bench_loads_per_cycle,2
donkey_chk_eco,bench_store_latency_max,3
donkey_chk_eco,bench_stores_per_cycle,2
donkey_chk_eco,bench_window_end_ns,3236
donkey_chk_eco,bench_window_start_ns,236
donkey_chk_eco,cell_area_um2,7977.07
donkey_chk_eco,core_area_um2,20404.5
donkey_chk_eco,die_area_um2,22078.1
donkey_chk_eco,excepted_endpoints,1664
donkey_chk_eco,exceptions,12
donkey_chk_eco,hold_slack_ns,0.005503
donkey_chk_eco,max_delays_ns,1
donkey_chk_eco,period_ns,1
donkey_chk_eco,power_mw,161.124
donkey_chk_eco,setup_slack_ns,0.025217
donkey_chk_eco,synth_cells,47520
donkey_chk_eco,timed_endpoints,35784
donkey_chk_eco,wire_length_um,636890
