name,figure,value
noc_router,bench_header_latency_cycles,6
noc_router,bench_port_throughput_pct,100
noc_router,bench_workload_end_ns,33403
noc_router,bench_workload_start_ns,11179
noc_router,cell_area_um2,952393
noc_router,core_area_um2,2.03471e+06
noc_router,die_area_um2,2.05918e+06
noc_router,excepted_endpoints,5036
noc_router,exceptions,8
noc_router,hold_slack_ns,0.023564
noc_router,max_delays_ns,57.407
noc_router,period_ns,7.407
noc_router,power_mw,86.6295
noc_router,setup_slack_ns,0.013968
noc_router,synth_cells,44065
noc_router,timed_endpoints,41408
noc_router,wire_length_um,2.8216e+06
noc_top,bench_counters_window_end_ns,50731
noc_top,bench_counters_window_start_ns,21103
noc_top,bench_port_throughput_pct,100
noc_top,bench_workload_end_ns,42450
noc_top,bench_workload_start_ns,20203
noc_top,cell_area_um2,461364
noc_top,core_area_um2,9.63041e+06
noc_top,die_area_um2,9.63041e+06
noc_top,excepted_endpoints,5588
noc_top,exceptions,16
noc_top,hold_slack_ns,0.029364
noc_top,max_delays_ns,27
noc_top,period_ns,7.407
noc_top,power_mw,390.086
noc_top,setup_slack_ns,0.149745
noc_top,synth_cells,18615
noc_top,timed_endpoints,22880
noc_top,wire_length_um,2.02002e+06
noc_top_eco,bench_counters_window_end_ns,50731
noc_top_eco,bench_counters_window_start_ns,21103
noc_top_eco,bench_port_throughput_pct,100
noc_top_eco,bench_workload_end_ns,42450
noc_top_eco,bench_workload_start_ns,20203
noc_top_eco,cell_area_um2,448776
noc_top_eco,core_area_um2,9.63041e+06
noc_top_eco,die_area_um2,9.63041e+06
noc_top_eco,excepted_endpoints,5588
noc_top_eco,exceptions,16
noc_top_eco,hold_slack_ns,0.042496
noc_top_eco,max_delays_ns,27
noc_top_eco,period_ns,7.407
noc_top_eco,power_mw,376.579
noc_top_eco,setup_slack_ns,0.154295
noc_top_eco,synth_cells,18615
noc_top_eco,timed_endpoints,22880
noc_top_eco,wire_length_um,1.92024e+06
