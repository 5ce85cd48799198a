name,figure,value
demod,bench_cycles,73044
demod,bench_input_msps,531.4
demod,bench_sync_latency_cycles,15
demod,cell_area_um2,7237.15
demod,core_area_um2,69902.4
demod,die_area_um2,72252.2
demod,excepted_endpoints,2566
demod,exceptions,18
demod,hold_slack_ns,0.01015
demod,max_delays_ns,7.623
demod,period_ns,0.941
demod,power_mw,94.72
demod,setup_slack_ns,0.017535
demod,synth_cells,44870
demod,timed_endpoints,29801
demod,wire_length_um,866440
