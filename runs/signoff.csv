name,figure,value
rfc_engine,bench_latency_max_cycles,6
rfc_engine,bench_latency_min_cycles,6
rfc_engine,bench_peak_lookups_per_cycle,1
rfc_engine,bench_update_max_cycles,11381
rfc_engine,cell_area_um2,6080.27
rfc_engine,core_area_um2,24151.6
rfc_engine,die_area_um2,25594.5
rfc_engine,excepted_endpoints,4404
rfc_engine,exceptions,6
rfc_engine,hold_slack_ns,0.012459
rfc_engine,latency_spread_cycles,0
rfc_engine,max_delays_ns,1.119
rfc_engine,period_ns,1.119
rfc_engine,power_mw,55.0834
rfc_engine,setup_slack_ns,0.077888
rfc_engine,synth_cells,31180
rfc_engine,timed_endpoints,34826
rfc_engine,wire_length_um,322130
rfc_engine_1g,bench_latency_max_cycles,6
rfc_engine_1g,bench_latency_min_cycles,6
rfc_engine_1g,bench_peak_lookups_per_cycle,1
rfc_engine_1g,bench_update_max_cycles,11365
rfc_engine_1g,cell_area_um2,6210.98
rfc_engine_1g,core_area_um2,24151.6
rfc_engine_1g,die_area_um2,25594.5
rfc_engine_1g,excepted_endpoints,4392
rfc_engine_1g,exceptions,6
rfc_engine_1g,hold_slack_ns,0.017018
rfc_engine_1g,latency_spread_cycles,0
rfc_engine_1g,max_delays_ns,1
rfc_engine_1g,period_ns,1
rfc_engine_1g,power_mw,61.1218
rfc_engine_1g,setup_slack_ns,0.075431
rfc_engine_1g,synth_cells,31192
rfc_engine_1g,timed_endpoints,34818
rfc_engine_1g,wire_length_um,322138
rfc_engine_1g_eco,bench_latency_max_cycles,6
rfc_engine_1g_eco,bench_latency_min_cycles,6
rfc_engine_1g_eco,bench_peak_lookups_per_cycle,1
rfc_engine_1g_eco,bench_update_max_cycles,11365
rfc_engine_1g_eco,cell_area_um2,6216.37
rfc_engine_1g_eco,core_area_um2,24151.6
rfc_engine_1g_eco,die_area_um2,25594.5
rfc_engine_1g_eco,eco_cells_changed,74
rfc_engine_1g_eco,excepted_endpoints,4396
rfc_engine_1g_eco,exceptions,6
rfc_engine_1g_eco,hold_slack_ns,0.017018
rfc_engine_1g_eco,latency_spread_cycles,0
rfc_engine_1g_eco,max_delays_ns,1
rfc_engine_1g_eco,period_ns,1
rfc_engine_1g_eco,power_mw,61.127
rfc_engine_1g_eco,setup_slack_ns,0.074306
rfc_engine_1g_eco,synth_cells,31175
rfc_engine_1g_eco,timed_endpoints,34842
rfc_engine_1g_eco,wire_length_um,323198
rfc_engine_compact,bench_latency_max_cycles,6
rfc_engine_compact,bench_latency_min_cycles,6
rfc_engine_compact,bench_peak_lookups_per_cycle,1
rfc_engine_compact,bench_update_max_cycles,11381
rfc_engine_compact,cell_area_um2,6246.26
rfc_engine_compact,core_area_um2,16755.5
rfc_engine_compact,die_area_um2,17960.4
rfc_engine_compact,excepted_endpoints,4404
rfc_engine_compact,exceptions,6
rfc_engine_compact,hold_slack_ns,0.014366
rfc_engine_compact,latency_spread_cycles,0
rfc_engine_compact,max_delays_ns,1.119
rfc_engine_compact,period_ns,1.119
rfc_engine_compact,power_mw,54.4554
rfc_engine_compact,setup_slack_ns,0.096918
rfc_engine_compact,synth_cells,31180
rfc_engine_compact,timed_endpoints,34824
rfc_engine_compact,wire_length_um,326035
rfc_engine_compact_eco,bench_latency_max_cycles,6
rfc_engine_compact_eco,bench_latency_min_cycles,6
rfc_engine_compact_eco,bench_peak_lookups_per_cycle,1
rfc_engine_compact_eco,bench_update_max_cycles,11408
rfc_engine_compact_eco,cell_area_um2,6251.44
rfc_engine_compact_eco,core_area_um2,16755.5
rfc_engine_compact_eco,die_area_um2,17960.4
rfc_engine_compact_eco,eco_cells_changed,70
rfc_engine_compact_eco,excepted_endpoints,4408
rfc_engine_compact_eco,exceptions,6
rfc_engine_compact_eco,hold_slack_ns,0.014325
rfc_engine_compact_eco,latency_spread_cycles,0
rfc_engine_compact_eco,max_delays_ns,1.119
rfc_engine_compact_eco,period_ns,1.119
rfc_engine_compact_eco,power_mw,54.4635
rfc_engine_compact_eco,setup_slack_ns,0.096776
rfc_engine_compact_eco,synth_cells,31170
rfc_engine_compact_eco,timed_endpoints,34848
rfc_engine_compact_eco,wire_length_um,327291
rfc_engine_eco,bench_latency_max_cycles,6
rfc_engine_eco,bench_latency_min_cycles,6
rfc_engine_eco,bench_peak_lookups_per_cycle,1
rfc_engine_eco,bench_update_max_cycles,11408
rfc_engine_eco,cell_area_um2,6085.34
rfc_engine_eco,core_area_um2,24151.6
rfc_engine_eco,die_area_um2,25594.5
rfc_engine_eco,eco_cells_changed,67
rfc_engine_eco,excepted_endpoints,4408
rfc_engine_eco,exceptions,6
rfc_engine_eco,hold_slack_ns,0.008869
rfc_engine_eco,latency_spread_cycles,0
rfc_engine_eco,max_delays_ns,1.119
rfc_engine_eco,period_ns,1.119
rfc_engine_eco,power_mw,55.0914
rfc_engine_eco,setup_slack_ns,0.076329
rfc_engine_eco,synth_cells,31170
rfc_engine_eco,timed_endpoints,34850
rfc_engine_eco,wire_length_um,323113
rfc_engine_metal,bench_latency_max_cycles,6
rfc_engine_metal,bench_latency_min_cycles,6
rfc_engine_metal,bench_peak_lookups_per_cycle,1
rfc_engine_metal,bench_update_max_cycles,11381
rfc_engine_metal,cell_area_um2,6080.27
rfc_engine_metal,core_area_um2,24151.6
rfc_engine_metal,die_area_um2,25594.5
rfc_engine_metal,excepted_endpoints,4408
rfc_engine_metal,exceptions,6
rfc_engine_metal,hold_slack_ns,0.012459
rfc_engine_metal,latency_spread_cycles,0
rfc_engine_metal,max_delays_ns,1.119
rfc_engine_metal,metal_cells_changed,0
rfc_engine_metal,period_ns,1.119
rfc_engine_metal,power_mw,55.0852
rfc_engine_metal,setup_slack_ns,0.077639
rfc_engine_metal,synth_cells,31206
rfc_engine_metal,timed_endpoints,34830
rfc_engine_metal,wire_length_um,323086
