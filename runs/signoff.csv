name,figure,value
dsu,bench_add_words_per_cycle,1
dsu,bench_burst_end_ns,391.875
dsu,bench_burst_start_ns,8.125
dsu,bench_move_words_per_cycle,1
dsu,bench_mul_cycles,36
dsu,cell_area_um2,4778.42
dsu,core_area_um2,12605.9
dsu,die_area_um2,13108.6
dsu,excepted_endpoints,0
dsu,exceptions,2
dsu,hold_slack_ns,0.009553
dsu,period_ns,1.25
dsu,power_mw,39.9512
dsu,setup_slack_ns,0.181399
dsu,synth_cells,27326
dsu,timed_endpoints,24516
dsu,wire_length_um,235403
dsu_1000,bench_add_words_per_cycle,1
dsu_1000,bench_burst_end_ns,313.5
dsu_1000,bench_burst_start_ns,6.5
dsu_1000,bench_move_words_per_cycle,1
dsu_1000,bench_mul_cycles,36
dsu_1000,cell_area_um2,4785.56
dsu_1000,core_area_um2,12605.9
dsu_1000,die_area_um2,13108.6
dsu_1000,excepted_endpoints,0
dsu_1000,exceptions,2
dsu_1000,hold_slack_ns,0.010169
dsu_1000,period_ns,1
dsu_1000,power_mw,45.4065
dsu_1000,setup_slack_ns,0.023689
dsu_1000,synth_cells,27565
dsu_1000,timed_endpoints,24516
dsu_1000,wire_length_um,236708
dsu_900,bench_add_words_per_cycle,1
dsu_900,bench_burst_end_ns,348.298
dsu_900,bench_burst_start_ns,7.221
dsu_900,bench_move_words_per_cycle,1
dsu_900,bench_mul_cycles,36
dsu_900,cell_area_um2,4778.42
dsu_900,core_area_um2,12605.9
dsu_900,die_area_um2,13108.6
dsu_900,excepted_endpoints,0
dsu_900,exceptions,2
dsu_900,hold_slack_ns,0.009553
dsu_900,period_ns,1.111
dsu_900,power_mw,42.565
dsu_900,setup_slack_ns,0.042399
dsu_900,synth_cells,27326
dsu_900,timed_endpoints,24516
dsu_900,wire_length_um,235403
dsu_compact,bench_add_words_per_cycle,1
dsu_compact,bench_burst_end_ns,391.875
dsu_compact,bench_burst_start_ns,8.125
dsu_compact,bench_move_words_per_cycle,1
dsu_compact,bench_mul_cycles,36
dsu_compact,cell_area_um2,4771.38
dsu_compact,core_area_um2,10030.3
dsu_compact,die_area_um2,10480.1
dsu_compact,excepted_endpoints,0
dsu_compact,exceptions,2
dsu_compact,hold_slack_ns,0.010698
dsu_compact,period_ns,1.25
dsu_compact,power_mw,40.0438
dsu_compact,setup_slack_ns,0.181684
dsu_compact,synth_cells,27326
dsu_compact,timed_endpoints,24516
dsu_compact,wire_length_um,213355
dsu_compact_900,bench_add_words_per_cycle,1
dsu_compact_900,bench_burst_end_ns,348.298
dsu_compact_900,bench_burst_start_ns,7.221
dsu_compact_900,bench_move_words_per_cycle,1
dsu_compact_900,bench_mul_cycles,36
dsu_compact_900,cell_area_um2,4771.38
dsu_compact_900,core_area_um2,10030.3
dsu_compact_900,die_area_um2,10480.1
dsu_compact_900,excepted_endpoints,0
dsu_compact_900,exceptions,2
dsu_compact_900,hold_slack_ns,0.010698
dsu_compact_900,period_ns,1.111
dsu_compact_900,power_mw,42.6694
dsu_compact_900,setup_slack_ns,0.042684
dsu_compact_900,synth_cells,27326
dsu_compact_900,timed_endpoints,24516
dsu_compact_900,wire_length_um,213355
dsu_eco,bench_add_words_per_cycle,1
dsu_eco,bench_burst_end_ns,391.875
dsu_eco,bench_burst_start_ns,8.125
dsu_eco,bench_move_words_per_cycle,1
dsu_eco,bench_mul_cycles,36
dsu_eco,cell_area_um2,4738.6
dsu_eco,core_area_um2,12605.9
dsu_eco,die_area_um2,13108.6
dsu_eco,excepted_endpoints,0
dsu_eco,exceptions,2
dsu_eco,hold_slack_ns,0.010219
dsu_eco,period_ns,1.25
dsu_eco,power_mw,52.2254
dsu_eco,setup_slack_ns,-0.043167
dsu_eco,synth_cells,27860
dsu_eco,timed_endpoints,24470
dsu_eco,wire_length_um,234993
dsu_eco_900,bench_add_words_per_cycle,1
dsu_eco_900,bench_burst_end_ns,348.298
dsu_eco_900,bench_burst_start_ns,7.221
dsu_eco_900,bench_move_words_per_cycle,1
dsu_eco_900,bench_mul_cycles,36
dsu_eco_900,cell_area_um2,4738.6
dsu_eco_900,core_area_um2,12605.9
dsu_eco_900,die_area_um2,13108.6
dsu_eco_900,excepted_endpoints,0
dsu_eco_900,exceptions,2
dsu_eco_900,hold_slack_ns,0.010219
dsu_eco_900,period_ns,1.111
dsu_eco_900,power_mw,56.346
dsu_eco_900,setup_slack_ns,-0.182167
dsu_eco_900,synth_cells,27860
dsu_eco_900,timed_endpoints,24470
dsu_eco_900,wire_length_um,234993
