name,figure,value
emt_repair,bench_fill_entries,3461
emt_repair,bench_latency_cycles,13
emt_repair,bench_lookups_per_8_cycles,7
emt_repair,cell_area_um2,1995.03
emt_repair,core_area_um2,3044.77
emt_repair,die_area_um2,3167.65
emt_repair,excepted_endpoints,0
emt_repair,exceptions,2
emt_repair,hold_slack_ns,0.004412
emt_repair,period_ns,0.943
emt_repair,power_mw,1.47313
emt_repair,setup_slack_ns,0.083956
emt_repair,synth_cells,8017
emt_repair,timed_endpoints,13476
emt_repair,wire_length_um,55766.5
emt_way,bench_fill_entries,3461
emt_way,bench_latency_cycles,13
emt_way,bench_lookups_per_8_cycles,7
emt_way,cell_area_um2,1904.89
emt_way,core_area_um2,24809.8
emt_way,die_area_um2,25151.6
emt_way,excepted_endpoints,0
emt_way,exceptions,2
emt_way,hold_slack_ns,0.002719
emt_way,period_ns,0.943
emt_way,power_mw,28.6127
emt_way,setup_slack_ns,0.009524
emt_way,synth_cells,8768
emt_way,timed_endpoints,13668
emt_way,wire_length_um,199213
