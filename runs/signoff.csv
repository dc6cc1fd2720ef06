name,figure,value
rfc_engine,bench_latency_max_cycles,6
rfc_engine,bench_latency_min_cycles,6
rfc_engine,bench_peak_lookups_per_cycle,1
rfc_engine,bench_update_max_cycles,11381
rfc_engine,cell_area_um2,5840.02
rfc_engine,core_area_um2,24151.6
rfc_engine,die_area_um2,25594.5
rfc_engine,excepted_endpoints,2796
rfc_engine,exceptions,6
rfc_engine,hold_slack_ns,0.012502
rfc_engine,latency_spread_cycles,0
rfc_engine,max_delays_ns,1.119
rfc_engine,period_ns,1.119
rfc_engine,power_mw,41.6296
rfc_engine,setup_slack_ns,0.124025
rfc_engine,standard_cell_power_mw,4.3669
rfc_engine,synth_cells,27455
rfc_engine,timed_endpoints,35126
rfc_engine,wire_length_um,308359
rfc_engine_1g,bench_latency_max_cycles,6
rfc_engine_1g,bench_latency_min_cycles,6
rfc_engine_1g,bench_peak_lookups_per_cycle,1
rfc_engine_1g,bench_update_max_cycles,11365
rfc_engine_1g,cell_area_um2,6092.06
rfc_engine_1g,core_area_um2,24151.6
rfc_engine_1g,die_area_um2,25594.5
rfc_engine_1g,excepted_endpoints,2796
rfc_engine_1g,exceptions,6
rfc_engine_1g,hold_slack_ns,0.014334
rfc_engine_1g,latency_spread_cycles,0
rfc_engine_1g,max_delays_ns,1
rfc_engine_1g,period_ns,1
rfc_engine_1g,power_mw,46.8411
rfc_engine_1g,setup_slack_ns,0.098059
rfc_engine_1g,standard_cell_power_mw,5.35495
rfc_engine_1g,synth_cells,27608
rfc_engine_1g,timed_endpoints,35114
rfc_engine_1g,wire_length_um,321864
rfc_engine_1g_eco,bench_latency_max_cycles,6
rfc_engine_1g_eco,bench_latency_min_cycles,6
rfc_engine_1g_eco,bench_peak_lookups_per_cycle,1
rfc_engine_1g_eco,bench_update_max_cycles,11365
rfc_engine_1g_eco,cell_area_um2,6096.6
rfc_engine_1g_eco,core_area_um2,24151.6
rfc_engine_1g_eco,die_area_um2,25594.5
rfc_engine_1g_eco,eco_cells_changed,55
rfc_engine_1g_eco,excepted_endpoints,2800
rfc_engine_1g_eco,exceptions,6
rfc_engine_1g_eco,hold_slack_ns,0.007275
rfc_engine_1g_eco,latency_spread_cycles,0
rfc_engine_1g_eco,max_delays_ns,1
rfc_engine_1g_eco,period_ns,1
rfc_engine_1g_eco,power_mw,46.8438
rfc_engine_1g_eco,setup_slack_ns,0.059728
rfc_engine_1g_eco,standard_cell_power_mw,5.35803
rfc_engine_1g_eco,synth_cells,27569
rfc_engine_1g_eco,timed_endpoints,35138
rfc_engine_1g_eco,wire_length_um,322879
rfc_engine_banked,bench_latency_max_cycles,6
rfc_engine_banked,bench_latency_min_cycles,6
rfc_engine_banked,bench_peak_lookups_per_cycle,1
rfc_engine_banked,bench_update_max_cycles,11381
rfc_engine_banked,cell_area_um2,5939.64
rfc_engine_banked,core_area_um2,24151.6
rfc_engine_banked,die_area_um2,25594.5
rfc_engine_banked,excepted_endpoints,2796
rfc_engine_banked,exceptions,6
rfc_engine_banked,hold_slack_ns,0.012378
rfc_engine_banked,latency_spread_cycles,0
rfc_engine_banked,max_delays_ns,1.119
rfc_engine_banked,period_ns,1.119
rfc_engine_banked,power_mw,47.5883
rfc_engine_banked,setup_slack_ns,0.127521
rfc_engine_banked,standard_cell_power_mw,4.80993
rfc_engine_banked,synth_cells,27653
rfc_engine_banked,timed_endpoints,36048
rfc_engine_banked,wire_length_um,327239
rfc_engine_banked_eco,bench_latency_max_cycles,6
rfc_engine_banked_eco,bench_latency_min_cycles,6
rfc_engine_banked_eco,bench_peak_lookups_per_cycle,1
rfc_engine_banked_eco,bench_update_max_cycles,11408
rfc_engine_banked_eco,cell_area_um2,5946.53
rfc_engine_banked_eco,core_area_um2,24151.6
rfc_engine_banked_eco,die_area_um2,25594.5
rfc_engine_banked_eco,eco_cells_changed,80
rfc_engine_banked_eco,excepted_endpoints,2800
rfc_engine_banked_eco,exceptions,6
rfc_engine_banked_eco,hold_slack_ns,0.012381
rfc_engine_banked_eco,latency_spread_cycles,0
rfc_engine_banked_eco,max_delays_ns,1.119
rfc_engine_banked_eco,period_ns,1.119
rfc_engine_banked_eco,power_mw,47.5885
rfc_engine_banked_eco,setup_slack_ns,0.127408
rfc_engine_banked_eco,standard_cell_power_mw,4.81308
rfc_engine_banked_eco,synth_cells,28037
rfc_engine_banked_eco,timed_endpoints,36072
rfc_engine_banked_eco,wire_length_um,328342
rfc_engine_compact,bench_latency_max_cycles,6
rfc_engine_compact,bench_latency_min_cycles,6
rfc_engine_compact,bench_peak_lookups_per_cycle,1
rfc_engine_compact,bench_update_max_cycles,11381
rfc_engine_compact,cell_area_um2,6063.24
rfc_engine_compact,core_area_um2,16755.5
rfc_engine_compact,die_area_um2,17960.4
rfc_engine_compact,excepted_endpoints,2796
rfc_engine_compact,exceptions,6
rfc_engine_compact,hold_slack_ns,0.012418
rfc_engine_compact,latency_spread_cycles,0
rfc_engine_compact,max_delays_ns,1.119
rfc_engine_compact,period_ns,1.119
rfc_engine_compact,power_mw,41.3638
rfc_engine_compact,setup_slack_ns,0.108875
rfc_engine_compact,standard_cell_power_mw,4.09867
rfc_engine_compact,synth_cells,27455
rfc_engine_compact,timed_endpoints,35114
rfc_engine_compact,wire_length_um,313436
rfc_engine_compact_eco,bench_latency_max_cycles,6
rfc_engine_compact_eco,bench_latency_min_cycles,6
rfc_engine_compact_eco,bench_peak_lookups_per_cycle,1
rfc_engine_compact_eco,bench_update_max_cycles,11408
rfc_engine_compact_eco,cell_area_um2,6068.06
rfc_engine_compact_eco,core_area_um2,16755.5
rfc_engine_compact_eco,die_area_um2,17960.4
rfc_engine_compact_eco,eco_cells_changed,61
rfc_engine_compact_eco,excepted_endpoints,2800
rfc_engine_compact_eco,exceptions,6
rfc_engine_compact_eco,hold_slack_ns,0.012495
rfc_engine_compact_eco,latency_spread_cycles,0
rfc_engine_compact_eco,max_delays_ns,1.119
rfc_engine_compact_eco,period_ns,1.119
rfc_engine_compact_eco,power_mw,41.3645
rfc_engine_compact_eco,setup_slack_ns,0.082052
rfc_engine_compact_eco,standard_cell_power_mw,4.10235
rfc_engine_compact_eco,synth_cells,27552
rfc_engine_compact_eco,timed_endpoints,35138
rfc_engine_compact_eco,wire_length_um,314574
rfc_engine_eco,bench_latency_max_cycles,6
rfc_engine_eco,bench_latency_min_cycles,6
rfc_engine_eco,bench_peak_lookups_per_cycle,1
rfc_engine_eco,bench_update_max_cycles,11408
rfc_engine_eco,cell_area_um2,5844.8
rfc_engine_eco,core_area_um2,24151.6
rfc_engine_eco,die_area_um2,25594.5
rfc_engine_eco,eco_cells_changed,61
rfc_engine_eco,excepted_endpoints,2800
rfc_engine_eco,exceptions,6
rfc_engine_eco,hold_slack_ns,0.012739
rfc_engine_eco,latency_spread_cycles,0
rfc_engine_eco,max_delays_ns,1.119
rfc_engine_eco,period_ns,1.119
rfc_engine_eco,power_mw,41.63
rfc_engine_eco,setup_slack_ns,0.118547
rfc_engine_eco,standard_cell_power_mw,4.37028
rfc_engine_eco,synth_cells,27552
rfc_engine_eco,timed_endpoints,35150
rfc_engine_eco,wire_length_um,309182
rfc_engine_metal,bench_latency_max_cycles,6
rfc_engine_metal,bench_latency_min_cycles,6
rfc_engine_metal,bench_peak_lookups_per_cycle,1
rfc_engine_metal,bench_update_max_cycles,11381
rfc_engine_metal,cell_area_um2,5840.02
rfc_engine_metal,core_area_um2,24151.6
rfc_engine_metal,die_area_um2,25594.5
rfc_engine_metal,excepted_endpoints,2800
rfc_engine_metal,exceptions,6
rfc_engine_metal,hold_slack_ns,0.012611
rfc_engine_metal,latency_spread_cycles,0
rfc_engine_metal,max_delays_ns,1.119
rfc_engine_metal,metal_cells_changed,0
rfc_engine_metal,period_ns,1.119
rfc_engine_metal,power_mw,41.6302
rfc_engine_metal,setup_slack_ns,0.123589
rfc_engine_metal,standard_cell_power_mw,4.36749
rfc_engine_metal,synth_cells,27478
rfc_engine_metal,timed_endpoints,35130
rfc_engine_metal,wire_length_um,308771
