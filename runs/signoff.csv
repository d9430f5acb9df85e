name,figure,value
dsu,bench_add_words_per_cycle,1
dsu,bench_burst_end_ns,389.375
dsu,bench_burst_start_ns,8.125
dsu,bench_move_words_per_cycle,1
dsu,bench_mul_cycles,34
dsu,cell_area_um2,4760.03
dsu,core_area_um2,12605.9
dsu,die_area_um2,13108.6
dsu,excepted_endpoints,0
dsu,exceptions,2
dsu,hold_slack_ns,0.005993
dsu,period_ns,1.25
dsu,power_mw,52.565
dsu,setup_slack_ns,0.059546
dsu,synth_cells,27146
dsu,timed_endpoints,24242
dsu,wire_length_um,216553
