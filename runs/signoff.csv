name,figure,value
cfr,bench_all_slots_pct,99.3
cfr,bench_all_slots_samples,6091
cfr,bench_full_scale_pct,100
cfr,bench_samples_per_kcycle,1000
cfr,bench_steady_from_ns,28666.1
cfr,bench_steady_to_ns,70422.2
cfr,cell_area_um2,909493
cfr,core_area_um2,3.22057e+06
cfr,die_area_um2,3.30119e+06
cfr,excepted_endpoints,59718
cfr,exceptions,23
cfr,hold_slack_ns,0.087876
cfr,max_delays_ns,48.138
cfr,period_ns,8.138
cfr,power_mw,103.509
cfr,setup_slack_ns,0.899691
cfr,synth_cells,47009
cfr,timed_endpoints,103154
cfr,wire_length_um,2.46803e+06
