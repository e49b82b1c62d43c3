name,figure,value
zsw,bench_cycles,36612
zsw,bench_pretrigger_samples,40
zsw,bench_qualify_latency_cycles,3
zsw,bench_readout_words_per_kcycle,1000
zsw,bench_write_latency_cycles,26
zsw,cell_area_um2,544461
zsw,core_area_um2,3.5804e+06
zsw,die_area_um2,3.7067e+06
zsw,excepted_endpoints,1308
zsw,exceptions,8
zsw,hold_slack_ns,0.124149
zsw,max_delays_ns,51.111
zsw,period_ns,11.111
zsw,power_mw,185.961
zsw,setup_slack_ns,0.113034
zsw,synth_cells,29088
zsw,timed_endpoints,51782
zsw,wire_length_um,3.78429e+06
zsw,write_latency_beyond_history_cycles,6
