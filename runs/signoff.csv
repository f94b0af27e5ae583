name,figure,value
cfr,bench_all_slots_pct,99.3
cfr,bench_all_slots_samples,6091
cfr,bench_full_scale_pct,100
cfr,bench_samples_per_kcycle,1000
cfr,bench_steady_from_ns,28666.1
cfr,bench_steady_to_ns,70422.2
cfr,cell_area_um2,911368
cfr,core_area_um2,3.22057e+06
cfr,die_area_um2,3.30119e+06
cfr,excepted_endpoints,58810
cfr,exceptions,23
cfr,hold_slack_ns,0.083832
cfr,max_delays_ns,48.138
cfr,period_ns,8.138
cfr,power_mw,115.909
cfr,setup_slack_ns,0.675266
cfr,synth_cells,50211
cfr,timed_endpoints,102612
cfr,wire_length_um,2.52651e+06
