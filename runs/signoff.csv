name,figure,value
cfr,bench_all_slots_pct,99.3
cfr,bench_all_slots_samples,6091
cfr,bench_full_scale_pct,100
cfr,bench_samples_per_kcycle,1000
cfr,bench_steady_from_ns,32832.8
cfr,bench_steady_to_ns,74588.8
cfr,cell_area_um2,908499
cfr,core_area_um2,3.22057e+06
cfr,die_area_um2,3.30119e+06
cfr,excepted_endpoints,55900
cfr,exceptions,22
cfr,hold_slack_ns,0.08402
cfr,max_delays_ns,48.138
cfr,period_ns,8.138
cfr,power_mw,102.916
cfr,setup_slack_ns,0.723383
cfr,synth_cells,47383
cfr,timed_endpoints,115187
cfr,wire_length_um,2.48968e+06
