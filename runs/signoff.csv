name,figure,value
rfc_engine,bench_latency_max_cycles,6
rfc_engine,bench_latency_min_cycles,6
rfc_engine,bench_peak_lookups_per_cycle,1
rfc_engine,bench_update_max_cycles,11381
rfc_engine,cell_area_um2,6103.28
rfc_engine,core_area_um2,24151.6
rfc_engine,die_area_um2,25594.5
rfc_engine,excepted_endpoints,4400
rfc_engine,exceptions,6
rfc_engine,hold_slack_ns,0.011199
rfc_engine,latency_spread_cycles,0
rfc_engine,max_delays_ns,1.119
rfc_engine,period_ns,1.119
rfc_engine,power_mw,54.6759
rfc_engine,setup_slack_ns,0.137095
rfc_engine,synth_cells,31141
rfc_engine,timed_endpoints,34760
rfc_engine,wire_length_um,305577
