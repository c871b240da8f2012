name,figure,value
obmc,bench_obmc64_cycles,2237.5
obmc,bench_obmc64_lone_cycles,2517
obmc,cell_area_um2,17603.8
obmc,core_area_um2,45104
obmc,die_area_um2,46266.5
obmc,excepted_endpoints,4922
obmc,exceptions,22
obmc,hold_slack_ns,0.00083
obmc,max_delays_ns,0.889
obmc,period_ns,0.889
obmc,power_mw,75.7656
obmc,setup_slack_ns,1.9e-05
obmc,synth_cells,98027
obmc,timed_endpoints,101645
obmc,wire_length_um,733286
obmc_eco,bench_obmc64_cycles,2237.5
obmc_eco,bench_obmc64_lone_cycles,2517
obmc_eco,cell_area_um2,17603.8
obmc_eco,core_area_um2,45104
obmc_eco,die_area_um2,46266.5
obmc_eco,excepted_endpoints,4922
obmc_eco,exceptions,22
obmc_eco,hold_slack_ns,0.00083
obmc_eco,max_delays_ns,0.889
obmc_eco,period_ns,0.889
obmc_eco,power_mw,74.9816
obmc_eco,setup_slack_ns,0.000368
obmc_eco,synth_cells,98027
obmc_eco,timed_endpoints,101645
obmc_eco,wire_length_um,733286
