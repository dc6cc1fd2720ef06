name,figure,value
rfc_engine,bench_latency_max_cycles,6
rfc_engine,bench_latency_min_cycles,6
rfc_engine,bench_peak_lookups_per_cycle,1
rfc_engine,bench_update_max_cycles,11381
rfc_engine,cell_area_um2,5806.15
rfc_engine,core_area_um2,24151.6
rfc_engine,die_area_um2,25594.5
rfc_engine,excepted_endpoints,2796
rfc_engine,exceptions,6
rfc_engine,hold_slack_ns,0.010867
rfc_engine,latency_spread_cycles,0
rfc_engine,max_delays_ns,1.119
rfc_engine,period_ns,1.119
rfc_engine,power_mw,41.6219
rfc_engine,setup_slack_ns,0.125682
rfc_engine,standard_cell_power_mw,4.35897
rfc_engine,synth_cells,27455
rfc_engine,timed_endpoints,35126
rfc_engine,wire_length_um,307934
rfc_engine_1g,bench_latency_max_cycles,6
rfc_engine_1g,bench_latency_min_cycles,6
rfc_engine_1g,bench_peak_lookups_per_cycle,1
rfc_engine_1g,bench_update_max_cycles,11365
rfc_engine_1g,cell_area_um2,6101.57
rfc_engine_1g,core_area_um2,24151.6
rfc_engine_1g,die_area_um2,25594.5
rfc_engine_1g,excepted_endpoints,2796
rfc_engine_1g,exceptions,6
rfc_engine_1g,hold_slack_ns,0.009403
rfc_engine_1g,latency_spread_cycles,0
rfc_engine_1g,max_delays_ns,1
rfc_engine_1g,period_ns,1
rfc_engine_1g,power_mw,46.8561
rfc_engine_1g,setup_slack_ns,0.094853
rfc_engine_1g,standard_cell_power_mw,5.37145
rfc_engine_1g,synth_cells,27608
rfc_engine_1g,timed_endpoints,35114
rfc_engine_1g,wire_length_um,320644
rfc_engine_1g_eco,bench_latency_max_cycles,6
rfc_engine_1g_eco,bench_latency_min_cycles,6
rfc_engine_1g_eco,bench_peak_lookups_per_cycle,1
rfc_engine_1g_eco,bench_update_max_cycles,11365
rfc_engine_1g_eco,cell_area_um2,6106.1
rfc_engine_1g_eco,core_area_um2,24151.6
rfc_engine_1g_eco,die_area_um2,25594.5
rfc_engine_1g_eco,eco_cells_changed,55
rfc_engine_1g_eco,excepted_endpoints,2800
rfc_engine_1g_eco,exceptions,6
rfc_engine_1g_eco,hold_slack_ns,0.004365
rfc_engine_1g_eco,latency_spread_cycles,0
rfc_engine_1g_eco,max_delays_ns,1
rfc_engine_1g_eco,period_ns,1
rfc_engine_1g_eco,power_mw,46.8588
rfc_engine_1g_eco,setup_slack_ns,0.071336
rfc_engine_1g_eco,standard_cell_power_mw,5.37448
rfc_engine_1g_eco,synth_cells,27569
rfc_engine_1g_eco,timed_endpoints,35138
rfc_engine_1g_eco,wire_length_um,321575
rfc_engine_banked,bench_latency_max_cycles,6
rfc_engine_banked,bench_latency_min_cycles,6
rfc_engine_banked,bench_peak_lookups_per_cycle,1
rfc_engine_banked,bench_update_max_cycles,11381
rfc_engine_banked,cell_area_um2,5912.79
rfc_engine_banked,core_area_um2,24151.6
rfc_engine_banked,die_area_um2,25594.5
rfc_engine_banked,excepted_endpoints,2796
rfc_engine_banked,exceptions,6
rfc_engine_banked,hold_slack_ns,0.01097
rfc_engine_banked,latency_spread_cycles,0
rfc_engine_banked,max_delays_ns,1.119
rfc_engine_banked,period_ns,1.119
rfc_engine_banked,power_mw,47.5451
rfc_engine_banked,setup_slack_ns,0.091143
rfc_engine_banked,standard_cell_power_mw,4.76697
rfc_engine_banked,synth_cells,27653
rfc_engine_banked,timed_endpoints,36048
rfc_engine_banked,wire_length_um,327308
rfc_engine_banked_eco,bench_latency_max_cycles,6
rfc_engine_banked_eco,bench_latency_min_cycles,6
rfc_engine_banked_eco,bench_peak_lookups_per_cycle,1
rfc_engine_banked_eco,bench_update_max_cycles,11408
rfc_engine_banked_eco,cell_area_um2,5919.67
rfc_engine_banked_eco,core_area_um2,24151.6
rfc_engine_banked_eco,die_area_um2,25594.5
rfc_engine_banked_eco,eco_cells_changed,80
rfc_engine_banked_eco,excepted_endpoints,2800
rfc_engine_banked_eco,exceptions,6
rfc_engine_banked_eco,hold_slack_ns,0.010231
rfc_engine_banked_eco,latency_spread_cycles,0
rfc_engine_banked_eco,max_delays_ns,1.119
rfc_engine_banked_eco,period_ns,1.119
rfc_engine_banked_eco,power_mw,47.5453
rfc_engine_banked_eco,setup_slack_ns,0.091125
rfc_engine_banked_eco,standard_cell_power_mw,4.77014
rfc_engine_banked_eco,synth_cells,28037
rfc_engine_banked_eco,timed_endpoints,36072
rfc_engine_banked_eco,wire_length_um,328405
rfc_engine_compact,bench_latency_max_cycles,6
rfc_engine_compact,bench_latency_min_cycles,6
rfc_engine_compact,bench_peak_lookups_per_cycle,1
rfc_engine_compact,bench_update_max_cycles,11381
rfc_engine_compact,cell_area_um2,6014.61
rfc_engine_compact,core_area_um2,16755.5
rfc_engine_compact,die_area_um2,17960.4
rfc_engine_compact,excepted_endpoints,2796
rfc_engine_compact,exceptions,6
rfc_engine_compact,hold_slack_ns,0.013194
rfc_engine_compact,latency_spread_cycles,0
rfc_engine_compact,max_delays_ns,1.119
rfc_engine_compact,period_ns,1.119
rfc_engine_compact,power_mw,41.3715
rfc_engine_compact,setup_slack_ns,0.112867
rfc_engine_compact,standard_cell_power_mw,4.10697
rfc_engine_compact,synth_cells,27455
rfc_engine_compact,timed_endpoints,35114
rfc_engine_compact,wire_length_um,310451
rfc_engine_compact_eco,bench_latency_max_cycles,6
rfc_engine_compact_eco,bench_latency_min_cycles,6
rfc_engine_compact_eco,bench_peak_lookups_per_cycle,1
rfc_engine_compact_eco,bench_update_max_cycles,11408
rfc_engine_compact_eco,cell_area_um2,6019.44
rfc_engine_compact_eco,core_area_um2,16755.5
rfc_engine_compact_eco,die_area_um2,17960.4
rfc_engine_compact_eco,eco_cells_changed,61
rfc_engine_compact_eco,excepted_endpoints,2800
rfc_engine_compact_eco,exceptions,6
rfc_engine_compact_eco,hold_slack_ns,0.013194
rfc_engine_compact_eco,latency_spread_cycles,0
rfc_engine_compact_eco,max_delays_ns,1.119
rfc_engine_compact_eco,period_ns,1.119
rfc_engine_compact_eco,power_mw,41.3725
rfc_engine_compact_eco,setup_slack_ns,0.08623
rfc_engine_compact_eco,standard_cell_power_mw,4.11098
rfc_engine_compact_eco,synth_cells,27552
rfc_engine_compact_eco,timed_endpoints,35138
rfc_engine_compact_eco,wire_length_um,311513
rfc_engine_eco,bench_latency_max_cycles,6
rfc_engine_eco,bench_latency_min_cycles,6
rfc_engine_eco,bench_peak_lookups_per_cycle,1
rfc_engine_eco,bench_update_max_cycles,11408
rfc_engine_eco,cell_area_um2,5810.93
rfc_engine_eco,core_area_um2,24151.6
rfc_engine_eco,die_area_um2,25594.5
rfc_engine_eco,eco_cells_changed,61
rfc_engine_eco,excepted_endpoints,2800
rfc_engine_eco,exceptions,6
rfc_engine_eco,hold_slack_ns,0.010861
rfc_engine_eco,latency_spread_cycles,0
rfc_engine_eco,max_delays_ns,1.119
rfc_engine_eco,period_ns,1.119
rfc_engine_eco,power_mw,41.6226
rfc_engine_eco,setup_slack_ns,0.122644
rfc_engine_eco,standard_cell_power_mw,4.36263
rfc_engine_eco,synth_cells,27552
rfc_engine_eco,timed_endpoints,35150
rfc_engine_eco,wire_length_um,308743
rfc_engine_metal,bench_latency_max_cycles,6
rfc_engine_metal,bench_latency_min_cycles,6
rfc_engine_metal,bench_peak_lookups_per_cycle,1
rfc_engine_metal,bench_update_max_cycles,11381
rfc_engine_metal,cell_area_um2,5806.15
rfc_engine_metal,core_area_um2,24151.6
rfc_engine_metal,die_area_um2,25594.5
rfc_engine_metal,excepted_endpoints,2800
rfc_engine_metal,exceptions,6
rfc_engine_metal,hold_slack_ns,0.010998
rfc_engine_metal,latency_spread_cycles,0
rfc_engine_metal,max_delays_ns,1.119
rfc_engine_metal,metal_cells_changed,0
rfc_engine_metal,period_ns,1.119
rfc_engine_metal,power_mw,41.6224
rfc_engine_metal,setup_slack_ns,0.125677
rfc_engine_metal,standard_cell_power_mw,4.35951
rfc_engine_metal,synth_cells,27478
rfc_engine_metal,timed_endpoints,35130
rfc_engine_metal,wire_length_um,308345
