name,figure,value
wmp,bench_setup_to_first_beat_cycles,108
wmp,bench_steady_end_ns,13526
wmp,bench_steady_start_ns,4694
wmp,bench_subblock_cycles,64
wmp,cell_area_um2,12143.4
wmp,core_area_um2,35312.1
wmp,die_area_um2,37328.5
wmp,excepted_endpoints,312
wmp,exceptions,18
wmp,hold_slack_ns,0.004615
wmp,max_delays_ns,14.5
wmp,period_ns,1
wmp,power_mw,43.6842
wmp,setup_slack_ns,0.019426
wmp,synth_cells,78441
wmp,timed_endpoints,55312
wmp,wire_length_um,452707
