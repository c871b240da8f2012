name,figure,value
obmc,bench_obmc64_cycles,2237.5
obmc,bench_obmc64_lone_cycles,2517
obmc,cell_area_um2,17018.3
obmc,core_area_um2,45104
obmc,die_area_um2,46266.5
obmc,excepted_endpoints,4922
obmc,exceptions,23
obmc,hold_slack_ns,-0.049908
obmc,max_delays_ns,0.889
obmc,period_ns,0.889
obmc,power_mw,71.2939
obmc,setup_slack_ns,-0.165041
obmc,synth_cells,95321
obmc,timed_endpoints,78561
obmc,wire_length_um,764666
