name,figure,value
obmc,bench_obmc64_cycles,2237.5
obmc,bench_obmc64_lone_cycles,2517
obmc,cell_area_um2,17961.7
obmc,core_area_um2,45104
obmc,die_area_um2,46266.5
obmc,excepted_endpoints,4922
obmc,exceptions,22
obmc,hold_slack_ns,0.004315
obmc,max_delays_ns,0.889
obmc,period_ns,0.889
obmc,power_mw,75.9161
obmc,setup_slack_ns,0.003055
obmc,synth_cells,99497
obmc,timed_endpoints,104391
obmc,wire_length_um,717258
obmc_eco,bench_obmc64_cycles,2237.5
obmc_eco,bench_obmc64_lone_cycles,2517
obmc_eco,cell_area_um2,17961.7
obmc_eco,core_area_um2,45104
obmc_eco,die_area_um2,46266.5
obmc_eco,excepted_endpoints,4922
obmc_eco,exceptions,22
obmc_eco,hold_slack_ns,0.004315
obmc_eco,max_delays_ns,0.889
obmc_eco,period_ns,0.889
obmc_eco,power_mw,75.0963
obmc_eco,setup_slack_ns,0.003421
obmc_eco,synth_cells,99497
obmc_eco,timed_endpoints,104391
obmc_eco,wire_length_um,717258
