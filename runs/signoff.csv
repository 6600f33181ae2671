name,figure,value
dfly_tile,bench_cycles,1544
dfly_tile,bench_head_latency_max_cycles,11
dfly_tile,bench_idle_window_end_ns,2689
dfly_tile,bench_idle_window_start_ns,237.6
dfly_tile,bench_row_flits_per_cycle,8
dfly_tile,bench_workload_window_end_ns,1368.8
dfly_tile,bench_workload_window_start_ns,425.8
dfly_tile,cell_area_um2,4107.57
dfly_tile,core_area_um2,8263.55
dfly_tile,die_area_um2,8665.03
dfly_tile,excepted_endpoints,0
dfly_tile,exceptions,1
dfly_tile,hold_slack_ns,0.006388
dfly_tile,period_ns,0.943
dfly_tile,power_mw,13.3342
dfly_tile,setup_slack_ns,0.005625
dfly_tile,synth_cells,21487
dfly_tile,timed_endpoints,19384
dfly_tile,wire_length_um,204595
