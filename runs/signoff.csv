name,figure,value
dsu,bench_add_words_per_cycle,1
dsu,bench_burst_end_ns,391.875
dsu,bench_burst_start_ns,8.125
dsu,bench_move_words_per_cycle,1
dsu,bench_mul_cycles,36
dsu,cell_area_um2,4722.14
dsu,core_area_um2,12605.9
dsu,die_area_um2,13108.6
dsu,excepted_endpoints,0
dsu,exceptions,2
dsu,hold_slack_ns,0.010048
dsu,period_ns,1.25
dsu,power_mw,52.1041
dsu,setup_slack_ns,0.059784
dsu,synth_cells,27309
dsu,timed_endpoints,24314
dsu,wire_length_um,232245
dsu_sram_read,bench_add_words_per_cycle,1
dsu_sram_read,bench_burst_end_ns,391.875
dsu_sram_read,bench_burst_start_ns,8.125
dsu_sram_read,bench_move_words_per_cycle,1
dsu_sram_read,bench_mul_cycles,36
dsu_sram_read,cell_area_um2,4759.13
dsu_sram_read,core_area_um2,12605.9
dsu_sram_read,die_area_um2,13108.6
dsu_sram_read,excepted_endpoints,0
dsu_sram_read,exceptions,2
dsu_sram_read,hold_slack_ns,0.010065
dsu_sram_read,period_ns,1.25
dsu_sram_read,power_mw,52.1933
dsu_sram_read,setup_slack_ns,0.058884
dsu_sram_read,synth_cells,27071
dsu_sram_read,timed_endpoints,24454
dsu_sram_read,wire_length_um,239335
