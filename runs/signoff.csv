name,figure,value
obmc,bench_obmc64_cycles,2237.5
obmc,bench_obmc64_lone_cycles,2517
obmc,cell_area_um2,18852.4
obmc,core_area_um2,45104
obmc,die_area_um2,46266.5
obmc,excepted_endpoints,4922
obmc,exceptions,22
obmc,hold_slack_ns,-0.03472
obmc,max_delays_ns,0.889
obmc,period_ns,0.889
obmc,power_mw,79.5273
obmc,setup_slack_ns,-0.194281
obmc,synth_cells,95911
obmc,timed_endpoints,102234
obmc,wire_length_um,813516
