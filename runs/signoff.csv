name,figure,value
lsv,bench_bist_cycles,10245
lsv,bench_fallback_cycles,10300
lsv,bench_power_from_ns,21966.4
lsv,bench_power_to_ns,27435
lsv,bench_solve_cycles,6204
lsv,cell_area_um2,9894.13
lsv,core_area_um2,50414.4
lsv,die_area_um2,52427.8
lsv,excepted_endpoints,1184
lsv,exceptions,11
lsv,hold_slack_ns,0.009388
lsv,max_delays_ns,0.909
lsv,period_ns,0.909
lsv,power_mw,87.5821
lsv,setup_slack_ns,0.048726
lsv,synth_cells,54668
lsv,timed_endpoints,96963
lsv,wire_length_um,612129
