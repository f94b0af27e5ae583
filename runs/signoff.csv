name,figure,value
cfr,bench_all_slots_pct,99.3
cfr,bench_all_slots_samples,6091
cfr,bench_full_scale_pct,100
cfr,bench_samples_per_kcycle,1000
cfr,bench_steady_from_ns,28666.1
cfr,bench_steady_to_ns,70422.2
cfr,cell_area_um2,926318
cfr,core_area_um2,3.22057e+06
cfr,die_area_um2,3.30119e+06
cfr,excepted_endpoints,59720
cfr,exceptions,23
cfr,hold_slack_ns,0.086046
cfr,max_delays_ns,48.138
cfr,period_ns,8.138
cfr,power_mw,116.945
cfr,setup_slack_ns,0.720767
cfr,synth_cells,50211
cfr,timed_endpoints,103072
cfr,wire_length_um,2.54122e+06
cfr_eco,bench_all_slots_pct,99.3
cfr_eco,bench_all_slots_samples,6091
cfr_eco,bench_full_scale_pct,100
cfr_eco,bench_samples_per_kcycle,1000
cfr_eco,bench_steady_from_ns,28666.1
cfr_eco,bench_steady_to_ns,70422.2
cfr_eco,cell_area_um2,926318
cfr_eco,core_area_um2,3.22057e+06
cfr_eco,die_area_um2,3.30119e+06
cfr_eco,excepted_endpoints,59712
cfr_eco,exceptions,23
cfr_eco,hold_slack_ns,0.086046
cfr_eco,max_delays_ns,48.138
cfr_eco,period_ns,8.138
cfr_eco,power_mw,116.946
cfr_eco,setup_slack_ns,0.720767
cfr_eco,synth_cells,50190
cfr_eco,timed_endpoints,103077
cfr_eco,wire_length_um,2.5422e+06
