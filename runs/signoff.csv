name,figure,value
rfc_engine,bench_latency_max_cycles,6
rfc_engine,bench_latency_min_cycles,6
rfc_engine,bench_peak_lookups_per_cycle,1
rfc_engine,bench_update_max_cycles,11381
rfc_engine,cell_area_um2,5987.32
rfc_engine,core_area_um2,24151.6
rfc_engine,die_area_um2,25594.5
rfc_engine,excepted_endpoints,4404
rfc_engine,exceptions,6
rfc_engine,hold_slack_ns,0.012751
rfc_engine,latency_spread_cycles,0
rfc_engine,max_delays_ns,1.119
rfc_engine,period_ns,1.119
rfc_engine,power_mw,54.8084
rfc_engine,setup_slack_ns,0.150567
rfc_engine,synth_cells,31180
rfc_engine,timed_endpoints,34760
rfc_engine,wire_length_um,319457
rfc_engine_1g,bench_latency_max_cycles,6
rfc_engine_1g,bench_latency_min_cycles,6
rfc_engine_1g,bench_peak_lookups_per_cycle,1
rfc_engine_1g,bench_update_max_cycles,11365
rfc_engine_1g,cell_area_um2,6218.12
rfc_engine_1g,core_area_um2,24151.6
rfc_engine_1g,die_area_um2,25594.5
rfc_engine_1g,excepted_endpoints,4392
rfc_engine_1g,exceptions,6
rfc_engine_1g,hold_slack_ns,0.015959
rfc_engine_1g,latency_spread_cycles,0
rfc_engine_1g,max_delays_ns,1
rfc_engine_1g,period_ns,1
rfc_engine_1g,power_mw,61.1018
rfc_engine_1g,setup_slack_ns,0.064203
rfc_engine_1g,synth_cells,31192
rfc_engine_1g,timed_endpoints,34760
rfc_engine_1g,wire_length_um,320391
rfc_engine_1g_eco,bench_latency_max_cycles,6
rfc_engine_1g_eco,bench_latency_min_cycles,6
rfc_engine_1g_eco,bench_peak_lookups_per_cycle,1
rfc_engine_1g_eco,bench_update_max_cycles,11365
rfc_engine_1g_eco,cell_area_um2,6223.39
rfc_engine_1g_eco,core_area_um2,24151.6
rfc_engine_1g_eco,die_area_um2,25594.5
rfc_engine_1g_eco,eco_cells_changed,77
rfc_engine_1g_eco,excepted_endpoints,4396
rfc_engine_1g_eco,exceptions,6
rfc_engine_1g_eco,hold_slack_ns,0.015985
rfc_engine_1g_eco,latency_spread_cycles,0
rfc_engine_1g_eco,max_delays_ns,1
rfc_engine_1g_eco,period_ns,1
rfc_engine_1g_eco,power_mw,61.1066
rfc_engine_1g_eco,setup_slack_ns,0.063928
rfc_engine_1g_eco,synth_cells,31175
rfc_engine_1g_eco,timed_endpoints,34784
rfc_engine_1g_eco,wire_length_um,321601
rfc_engine_compact,bench_latency_max_cycles,6
rfc_engine_compact,bench_latency_min_cycles,6
rfc_engine_compact,bench_peak_lookups_per_cycle,1
rfc_engine_compact,bench_update_max_cycles,11381
rfc_engine_compact,cell_area_um2,6227.72
rfc_engine_compact,core_area_um2,16755.5
rfc_engine_compact,die_area_um2,17960.4
rfc_engine_compact,excepted_endpoints,4404
rfc_engine_compact,exceptions,6
rfc_engine_compact,hold_slack_ns,0.015396
rfc_engine_compact,latency_spread_cycles,0
rfc_engine_compact,max_delays_ns,1.119
rfc_engine_compact,period_ns,1.119
rfc_engine_compact,power_mw,54.5179
rfc_engine_compact,setup_slack_ns,0.112313
rfc_engine_compact,synth_cells,31180
rfc_engine_compact,timed_endpoints,34760
rfc_engine_compact,wire_length_um,321563
rfc_engine_compact_eco,bench_latency_max_cycles,6
rfc_engine_compact_eco,bench_latency_min_cycles,6
rfc_engine_compact_eco,bench_peak_lookups_per_cycle,1
rfc_engine_compact_eco,bench_update_max_cycles,11408
rfc_engine_compact_eco,cell_area_um2,6233.05
rfc_engine_compact_eco,core_area_um2,16755.5
rfc_engine_compact_eco,die_area_um2,17960.4
rfc_engine_compact_eco,eco_cells_changed,74
rfc_engine_compact_eco,excepted_endpoints,4408
rfc_engine_compact_eco,exceptions,6
rfc_engine_compact_eco,hold_slack_ns,0.01527
rfc_engine_compact_eco,latency_spread_cycles,0
rfc_engine_compact_eco,max_delays_ns,1.119
rfc_engine_compact_eco,period_ns,1.119
rfc_engine_compact_eco,power_mw,54.5266
rfc_engine_compact_eco,setup_slack_ns,0.105455
rfc_engine_compact_eco,synth_cells,31170
rfc_engine_compact_eco,timed_endpoints,34784
rfc_engine_compact_eco,wire_length_um,323125
rfc_engine_eco,bench_latency_max_cycles,6
rfc_engine_eco,bench_latency_min_cycles,6
rfc_engine_eco,bench_peak_lookups_per_cycle,1
rfc_engine_eco,bench_update_max_cycles,11408
rfc_engine_eco,cell_area_um2,5992.25
rfc_engine_eco,core_area_um2,24151.6
rfc_engine_eco,die_area_um2,25594.5
rfc_engine_eco,eco_cells_changed,66
rfc_engine_eco,excepted_endpoints,4408
rfc_engine_eco,exceptions,6
rfc_engine_eco,hold_slack_ns,0.012383
rfc_engine_eco,latency_spread_cycles,0
rfc_engine_eco,max_delays_ns,1.119
rfc_engine_eco,period_ns,1.119
rfc_engine_eco,power_mw,54.8161
rfc_engine_eco,setup_slack_ns,0.100725
rfc_engine_eco,synth_cells,31170
rfc_engine_eco,timed_endpoints,34784
rfc_engine_eco,wire_length_um,320485
