name,figure,value
demod,bench_cycles,73044
demod,bench_input_msps,531.4
demod,bench_sync_latency_cycles,15
demod,cell_area_um2,10000.2
demod,core_area_um2,76356.5
demod,die_area_um2,78813.4
demod,excepted_endpoints,2566
demod,exceptions,18
demod,hold_slack_ns,0.008189
demod,max_delays_ns,7.623
demod,period_ns,0.941
demod,power_mw,108.459
demod,setup_slack_ns,0.021654
demod,synth_cells,65517
demod,timed_endpoints,43715
demod,wire_length_um,1.10062e+06
demod_eco,bench_cycles,73044
demod_eco,bench_input_msps,531.4
demod_eco,bench_sync_latency_cycles,15
demod_eco,cell_area_um2,10000.2
demod_eco,core_area_um2,76356.5
demod_eco,die_area_um2,78813.4
demod_eco,excepted_endpoints,2566
demod_eco,exceptions,18
demod_eco,hold_slack_ns,0.008189
demod_eco,max_delays_ns,7.623
demod_eco,period_ns,0.941
demod_eco,power_mw,108.464
demod_eco,setup_slack_ns,0.021654
demod_eco,synth_cells,65517
demod_eco,timed_endpoints,43715
demod_eco,wire_length_um,1.10218e+06
