name,figure,value
demod,bench_cycles,73044
demod,bench_input_msps,531.4
demod,bench_sync_latency_cycles,15
demod,cell_area_um2,7747.08
demod,core_area_um2,70820.5
demod,die_area_um2,73185.7
demod,excepted_endpoints,2566
demod,exceptions,18
demod,hold_slack_ns,0.014647
demod,max_delays_ns,7.623
demod,period_ns,0.941
demod,power_mw,95.3033
demod,setup_slack_ns,0.035813
demod,synth_cells,47142
demod,timed_endpoints,30115
demod,wire_length_um,919465
