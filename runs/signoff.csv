name,figure,value
zsw,bench_cycles,36652
zsw,bench_pretrigger_samples,40
zsw,bench_qualify_latency_cycles,3
zsw,bench_readout_words_per_kcycle,1000
zsw,bench_write_latency_cycles,26
zsw,cell_area_um2,586083
zsw,core_area_um2,3.54124e+06
zsw,die_area_um2,3.64563e+06
zsw,excepted_endpoints,1314
zsw,exceptions,10
zsw,hold_slack_ns,0.058978
zsw,max_delays_ns,13.111
zsw,period_ns,11.111
zsw,power_mw,187.572
zsw,setup_slack_ns,0.412516
zsw,synth_cells,29290
zsw,timed_endpoints,51802
zsw,wire_length_um,3.7927e+06
zsw,write_latency_beyond_history_cycles,6
zsw_eco,bench_cycles,36652
zsw_eco,bench_pretrigger_samples,40
zsw_eco,bench_qualify_latency_cycles,3
zsw_eco,bench_readout_words_per_kcycle,1000
zsw_eco,bench_write_latency_cycles,26
zsw_eco,cell_area_um2,587704
zsw_eco,core_area_um2,3.54124e+06
zsw_eco,die_area_um2,3.64563e+06
zsw_eco,excepted_endpoints,1314
zsw_eco,exceptions,10
zsw_eco,hold_slack_ns,0.053341
zsw_eco,max_delays_ns,13.111
zsw_eco,period_ns,11.111
zsw_eco,power_mw,187.686
zsw_eco,setup_slack_ns,0.292088
zsw_eco,synth_cells,29400
zsw_eco,timed_endpoints,51882
zsw_eco,wire_length_um,3.79429e+06
zsw_eco,write_latency_beyond_history_cycles,6
