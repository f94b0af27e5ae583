name,figure,value
cfr,bench_samples_per_kcycle,1000
cfr,cell_area_um2,1.07377e+06
cfr,core_area_um2,3.5546e+06
cfr,die_area_um2,3.63927e+06
cfr,excepted_endpoints,67300
cfr,exceptions,23
cfr,hold_slack_ns,0.108303
cfr,max_delays_ns,48.138
cfr,period_ns,8.138
cfr,power_mw,100.783
cfr,setup_slack_ns,0.302968
cfr,synth_cells,61701
cfr,timed_endpoints,115360
cfr,wire_length_um,2.94082e+06
