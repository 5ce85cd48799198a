name,figure,value
demod,bench_cycles,73052
demod,bench_d8psk_edge_wrong,43
demod,bench_dc_after_signal_psk_wrong,42
demod,bench_input_msps,531.4
demod,bench_late_restart_dc_psk_wrong,8
demod,bench_noise_syncs_psk_wrong,3
demod,bench_payload_restarts_psk_wrong,24
demod,bench_restart_dc_fit_psk_wrong,2
demod,bench_symbol_timing_psk_wrong,1
demod,bench_sync_latency_cycles,15
demod,cell_area_um2,10857.3
demod,core_area_um2,78041.6
demod,die_area_um2,78968.2
demod,excepted_endpoints,2570
demod,exceptions,18
demod,hold_slack_ns,0.004604
demod,max_delays_ns,7.623
demod,period_ns,0.941
demod,power_mw,111.975
demod,setup_slack_ns,0.011926
demod,synth_cells,71449
demod,timed_endpoints,45191
demod,wire_length_um,1.1038e+06
demod_carrier,bench_cycles,73044
demod_carrier,bench_d8psk_edge_wrong,49
demod_carrier,bench_input_msps,531.4
demod_carrier,bench_sync_latency_cycles,15
demod_carrier,cell_area_um2,10110.4
demod_carrier,core_area_um2,76356.5
demod_carrier,die_area_um2,78813.4
demod_carrier,excepted_endpoints,2566
demod_carrier,exceptions,18
demod_carrier,hold_slack_ns,0.008188
demod_carrier,max_delays_ns,7.623
demod_carrier,period_ns,0.941
demod_carrier,power_mw,108.785
demod_carrier,setup_slack_ns,0.02158
demod_carrier,synth_cells,66027
demod_carrier,timed_endpoints,43715
demod_carrier,wire_length_um,1.1115e+06
demod_eco,bench_cycles,73052
demod_eco,bench_d8psk_edge_wrong,43
demod_eco,bench_dc_after_signal_psk_wrong,42
demod_eco,bench_input_msps,531.4
demod_eco,bench_late_restart_dc_psk_wrong,8
demod_eco,bench_noise_syncs_psk_wrong,3
demod_eco,bench_payload_restarts_psk_wrong,24
demod_eco,bench_restart_dc_fit_psk_wrong,2
demod_eco,bench_symbol_timing_psk_wrong,1
demod_eco,bench_sync_latency_cycles,15
demod_eco,cell_area_um2,10857.3
demod_eco,core_area_um2,78041.6
demod_eco,die_area_um2,78968.2
demod_eco,excepted_endpoints,2570
demod_eco,exceptions,18
demod_eco,hold_slack_ns,0.004604
demod_eco,max_delays_ns,7.623
demod_eco,period_ns,0.941
demod_eco,power_mw,111.979
demod_eco,setup_slack_ns,0.011926
demod_eco,synth_cells,71449
demod_eco,timed_endpoints,45191
demod_eco,wire_length_um,1.10532e+06
demod_eco_carrier,bench_cycles,73044
demod_eco_carrier,bench_d8psk_edge_wrong,49
demod_eco_carrier,bench_input_msps,531.4
demod_eco_carrier,bench_sync_latency_cycles,15
demod_eco_carrier,cell_area_um2,10095.7
demod_eco_carrier,core_area_um2,76356.5
demod_eco_carrier,die_area_um2,78813.4
demod_eco_carrier,excepted_endpoints,2566
demod_eco_carrier,exceptions,18
demod_eco_carrier,hold_slack_ns,0.008192
demod_eco_carrier,max_delays_ns,7.623
demod_eco_carrier,period_ns,0.941
demod_eco_carrier,power_mw,108.76
demod_eco_carrier,setup_slack_ns,0.021596
demod_eco_carrier,synth_cells,66027
demod_eco_carrier,timed_endpoints,43715
demod_eco_carrier,wire_length_um,1.11249e+06
