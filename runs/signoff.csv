name,figure,value
wmp,bench_setup_to_first_beat_cycles,107
wmp,bench_steady_end_ns,12316
wmp,bench_steady_start_ns,4279
wmp,bench_subblock_cycles,64
wmp,cell_area_um2,12477
wmp,core_area_um2,35312.1
wmp,die_area_um2,37328.5
wmp,excepted_endpoints,312
wmp,exceptions,18
wmp,hold_slack_ns,0.00316
wmp,max_delays_ns,14.5
wmp,period_ns,0.909
wmp,power_mw,46.299
wmp,setup_slack_ns,0.028946
wmp,synth_cells,78124
wmp,timed_endpoints,57300
wmp,wire_length_um,467934
