name,figure,value
emt_repair,bench_fill_entries,3461
emt_repair,bench_latency_cycles,13
emt_repair,bench_lookups_per_8_cycles,7
emt_repair,cell_area_um2,1990.87
emt_repair,core_area_um2,3044.77
emt_repair,die_area_um2,3167.65
emt_repair,excepted_endpoints,0
emt_repair,exceptions,2
emt_repair,hold_slack_ns,0.007769
emt_repair,period_ns,0.833
emt_repair,power_mw,1.7025
emt_repair,setup_slack_ns,0.102691
emt_repair,synth_cells,7934
emt_repair,timed_endpoints,13476
emt_repair,wire_length_um,60487
emt_repair_eco,bench_fill_entries,3461
emt_repair_eco,bench_latency_cycles,13
emt_repair_eco,bench_lookups_per_8_cycles,7
emt_repair_eco,cell_area_um2,1995.59
emt_repair_eco,core_area_um2,3044.77
emt_repair_eco,die_area_um2,3167.65
emt_repair_eco,excepted_endpoints,0
emt_repair_eco,exceptions,2
emt_repair_eco,hold_slack_ns,0.009825
emt_repair_eco,period_ns,0.943
emt_repair_eco,power_mw,1.51179
emt_repair_eco,setup_slack_ns,0.191934
emt_repair_eco,synth_cells,8087
emt_repair_eco,timed_endpoints,13476
emt_repair_eco,wire_length_um,60702.6
emt_top,bench_fill_entries,3461
emt_top,bench_latency_cycles,13
emt_top,bench_lookups_per_8_cycles,7
emt_top,cell_area_um2,2183.81
emt_top,core_area_um2,65421
emt_top,die_area_um2,118580
emt_top,excepted_endpoints,592
emt_top,exceptions,16
emt_top,hold_slack_ns,0.011404
emt_top,max_delays_ns,4.833
emt_top,period_ns,0.833
emt_top,power_mw,131.538
emt_top,setup_slack_ns,0.003458
emt_top,synth_cells,8393
emt_top,timed_endpoints,13218
emt_top,wire_length_um,389900
emt_top_eco,bench_fill_entries,3461
emt_top_eco,bench_latency_cycles,13
emt_top_eco,bench_lookups_per_8_cycles,7
emt_top_eco,cell_area_um2,2104.38
emt_top_eco,core_area_um2,65446
emt_top_eco,die_area_um2,118580
emt_top_eco,excepted_endpoints,1336
emt_top_eco,exceptions,16
emt_top_eco,hold_slack_ns,0.012194
emt_top_eco,max_delays_ns,4.943
emt_top_eco,period_ns,0.943
emt_top_eco,power_mw,122.614
emt_top_eco,setup_slack_ns,0.018498
emt_top_eco,synth_cells,8141
emt_top_eco,timed_endpoints,13144
emt_top_eco,wire_length_um,383958
emt_top_quad,bench_fill_entries,3461
emt_top_quad,bench_latency_cycles,13
emt_top_quad,bench_lookups_per_8_cycles,7
emt_top_quad,cell_area_um2,1982.06
emt_top_quad,core_area_um2,15374.4
emt_top_quad,die_area_um2,118584
emt_top_quad,excepted_endpoints,592
emt_top_quad,exceptions,16
emt_top_quad,hold_slack_ns,0.011274
emt_top_quad,max_delays_ns,4.833
emt_top_quad,period_ns,0.833
emt_top_quad,power_mw,130.468
emt_top_quad,setup_slack_ns,0.03258
emt_top_quad,synth_cells,8393
emt_top_quad,timed_endpoints,13218
emt_top_quad,wire_length_um,299135
emt_top_s3,bench_fill_entries,2322
emt_top_s3,bench_latency_cycles,13
emt_top_s3,bench_lookups_per_8_cycles,7
emt_top_s3,cell_area_um2,2168.05
emt_top_s3,core_area_um2,50992.9
emt_top_s3,die_area_um2,90558.9
emt_top_s3,excepted_endpoints,592
emt_top_s3,exceptions,16
emt_top_s3,hold_slack_ns,0.004132
emt_top_s3,max_delays_ns,4.833
emt_top_s3,period_ns,0.833
emt_top_s3,power_mw,103.983
emt_top_s3,setup_slack_ns,0.029673
emt_top_s3,synth_cells,8408
emt_top_s3,timed_endpoints,13218
emt_top_s3,wire_length_um,338977
emt_way,bench_fill_entries,3461
emt_way,bench_latency_cycles,13
emt_way,bench_lookups_per_8_cycles,7
emt_way,cell_area_um2,1967.31
emt_way,core_area_um2,24809.8
emt_way,die_area_um2,25151.6
emt_way,excepted_endpoints,0
emt_way,exceptions,2
emt_way,hold_slack_ns,0.013373
emt_way,period_ns,0.833
emt_way,power_mw,30.3702
emt_way,setup_slack_ns,0.016679
emt_way,synth_cells,9190
emt_way,timed_endpoints,13666
emt_way,wire_length_um,205439
emt_way_s3,bench_fill_entries,2322
emt_way_s3,bench_latency_cycles,13
emt_way_s3,bench_lookups_per_8_cycles,7
emt_way_s3,cell_area_um2,1628.76
emt_way_s3,core_area_um2,18598.3
emt_way_s3,die_area_um2,18894.3
emt_way_s3,excepted_endpoints,0
emt_way_s3,exceptions,2
emt_way_s3,hold_slack_ns,0.012402
emt_way_s3,period_ns,0.833
emt_way_s3,power_mw,23.4797
emt_way_s3,setup_slack_ns,0.028605
emt_way_s3,synth_cells,7411
emt_way_s3,timed_endpoints,11314
emt_way_s3,wire_length_um,162808
