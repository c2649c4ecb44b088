name,figure,value
wmp,bench_setup_to_first_beat_cycles,107
wmp,bench_steady_end_ns,12316
wmp,bench_steady_start_ns,4279
wmp,bench_subblock_cycles,64
wmp,cell_area_um2,12500.9
wmp,core_area_um2,35312.1
wmp,die_area_um2,37328.5
wmp,excepted_endpoints,316
wmp,exceptions,18
wmp,hold_slack_ns,0.004501
wmp,max_delays_ns,14.5
wmp,period_ns,0.909
wmp,power_mw,46.5172
wmp,setup_slack_ns,0.02417
wmp,synth_cells,78067
wmp,timed_endpoints,57318
wmp,wire_length_um,470167
wmp_eco,bench_setup_to_first_beat_cycles,107
wmp_eco,bench_steady_end_ns,12316
wmp_eco,bench_steady_start_ns,4279
wmp_eco,bench_subblock_cycles,64
wmp_eco,cell_area_um2,12477
wmp_eco,core_area_um2,35312.1
wmp_eco,die_area_um2,37328.5
wmp_eco,excepted_endpoints,316
wmp_eco,exceptions,18
wmp_eco,hold_slack_ns,0.003155
wmp_eco,max_delays_ns,14.5
wmp_eco,period_ns,0.909
wmp_eco,power_mw,46.3022
wmp_eco,setup_slack_ns,0.028898
wmp_eco,synth_cells,77899
wmp_eco,timed_endpoints,57312
wmp_eco,wire_length_um,468414
