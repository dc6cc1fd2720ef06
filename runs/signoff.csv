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
