name,figure,value
obmc,bench_obmc64_cycles,2237.5
obmc,bench_obmc64_lone_cycles,2517
obmc,cell_area_um2,17538.6
obmc,core_area_um2,45104
obmc,die_area_um2,46266.5
obmc,excepted_endpoints,4922
obmc,exceptions,22
obmc,hold_slack_ns,-0.003091
obmc,max_delays_ns,0.889
obmc,period_ns,0.889
obmc,power_mw,75.0848
obmc,setup_slack_ns,0.006428
obmc,synth_cells,98093
obmc,timed_endpoints,101579
obmc,wire_length_um,711081
