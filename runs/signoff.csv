name,figure,value
lsv,bench_bist_cycles,10245
lsv,bench_fallback_cycles,10300
lsv,bench_power_from_ns,21966.4
lsv,bench_power_to_ns,27435
lsv,bench_solve_cycles,6204
lsv,cell_area_um2,10242.4
lsv,core_area_um2,50414.4
lsv,die_area_um2,52427.8
lsv,excepted_endpoints,1858
lsv,exceptions,12
lsv,hold_slack_ns,0.008081
lsv,max_delays_ns,0.909
lsv,period_ns,0.909
lsv,power_mw,68.577
lsv,setup_slack_ns,0.106685
lsv,synth_cells,57381
lsv,timed_endpoints,135500
lsv,wire_length_um,669119
lsv-1g2,bench_bist_cycles,10245
lsv-1g2,bench_fallback_cycles,10300
lsv-1g2,bench_power_from_ns,21966.4
lsv-1g2,bench_power_to_ns,27435
lsv-1g2,bench_solve_cycles,6204
lsv-1g2,cell_area_um2,10242.4
lsv-1g2,core_area_um2,50414.4
lsv-1g2,die_area_um2,52427.8
lsv-1g2,excepted_endpoints,1858
lsv-1g2,exceptions,12
lsv-1g2,hold_slack_ns,0.008081
lsv-1g2,max_delays_ns,0.833
lsv-1g2,period_ns,0.833
lsv-1g2,power_mw,74.9218
lsv-1g2,setup_slack_ns,0.06112
lsv-1g2,synth_cells,57381
lsv-1g2,timed_endpoints,135500
lsv-1g2,wire_length_um,669119
lsv-eco,bench_bist_cycles,10245
lsv-eco,bench_fallback_cycles,10300
lsv-eco,bench_power_from_ns,21966.4
lsv-eco,bench_power_to_ns,27435
lsv-eco,bench_solve_cycles,6204
lsv-eco,cell_area_um2,9894.13
lsv-eco,core_area_um2,50414.4
lsv-eco,die_area_um2,52427.8
lsv-eco,excepted_endpoints,1184
lsv-eco,exceptions,11
lsv-eco,hold_slack_ns,0.009388
lsv-eco,max_delays_ns,0.909
lsv-eco,period_ns,0.909
lsv-eco,power_mw,87.5824
lsv-eco,setup_slack_ns,0.048754
lsv-eco,synth_cells,54695
lsv-eco,timed_endpoints,96963
lsv-eco,wire_length_um,612140
