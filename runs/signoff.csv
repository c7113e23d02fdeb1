name,figure,value
ist_top,bench_full_load_end_ns,45692
ist_top,bench_full_load_start_ns,18832
ist_top,bench_idle_end_ns,103305
ist_top,bench_idle_start_ns,3297
ist_top,bench_quarter_rate_end_ns,125499
ist_top,bench_quarter_rate_start_ns,18057
ist_top,bench_shift_stall_cycles,0
ist_top,bench_stream_shifts,3200
ist_top,cell_area_um2,1.05478e+06
ist_top,core_area_um2,3.44083e+06
ist_top,die_area_um2,3.52203e+06
ist_top,excepted_endpoints,8378
ist_top,exceptions,13
ist_top,hold_slack_ns,0.084624
ist_top,max_delays_ns,8
ist_top,period_ns,8.333
ist_top,power_mw,39.1531
ist_top,setup_slack_ns,1.11436
ist_top,synth_cells,33937
ist_top,timed_endpoints,84254
ist_top,wire_length_um,6.61826e+06
ist_top_133,bench_full_load_end_ns,42823
ist_top_133,bench_full_load_start_ns,18650
ist_top_133,bench_idle_end_ns,93088
ist_top_133,bench_idle_start_ns,3088
ist_top_133,bench_quarter_rate_end_ns,114613
ist_top_133,bench_quarter_rate_start_ns,17923
ist_top_133,bench_shift_stall_cycles,0
ist_top_133,bench_stream_shifts,3200
ist_top_133,cell_area_um2,1.05478e+06
ist_top_133,core_area_um2,3.44083e+06
ist_top_133,die_area_um2,3.52203e+06
ist_top_133,excepted_endpoints,8378
ist_top_133,exceptions,13
ist_top_133,hold_slack_ns,0.084624
ist_top_133,max_delays_ns,7
ist_top_133,period_ns,7.5
ist_top_133,power_mw,41.4166
ist_top_133,setup_slack_ns,0.303299
ist_top_133,synth_cells,33937
ist_top_133,timed_endpoints,84254
ist_top_133,wire_length_um,6.61826e+06
ist_top_eco,bench_full_load_end_ns,45676
ist_top_eco,bench_full_load_start_ns,18815
ist_top_eco,bench_idle_end_ns,103289
ist_top_eco,bench_idle_start_ns,3281
ist_top_eco,bench_quarter_rate_end_ns,125499
ist_top_eco,bench_quarter_rate_start_ns,18057
ist_top_eco,bench_shift_stall_cycles,0
ist_top_eco,bench_stream_shifts,3200
ist_top_eco,cell_area_um2,1.05317e+06
ist_top_eco,core_area_um2,3.44083e+06
ist_top_eco,die_area_um2,3.52203e+06
ist_top_eco,excepted_endpoints,7986
ist_top_eco,exceptions,14
ist_top_eco,hold_slack_ns,0.05158
ist_top_eco,max_delays_ns,8
ist_top_eco,period_ns,8.333
ist_top_eco,power_mw,38.8797
ist_top_eco,setup_slack_ns,1.07876
ist_top_eco,synth_cells,34684
ist_top_eco,timed_endpoints,73274
ist_top_eco,wire_length_um,6.28415e+06
ist_top_eco_133,bench_full_load_end_ns,42808
ist_top_eco_133,bench_full_load_start_ns,18635
ist_top_eco_133,bench_idle_end_ns,93043
ist_top_eco_133,bench_idle_start_ns,3043
ist_top_eco_133,bench_quarter_rate_end_ns,114613
ist_top_eco_133,bench_quarter_rate_start_ns,17923
ist_top_eco_133,bench_shift_stall_cycles,0
ist_top_eco_133,bench_stream_shifts,3200
ist_top_eco_133,cell_area_um2,1.05317e+06
ist_top_eco_133,core_area_um2,3.44083e+06
ist_top_eco_133,die_area_um2,3.52203e+06
ist_top_eco_133,excepted_endpoints,7986
ist_top_eco_133,exceptions,14
ist_top_eco_133,hold_slack_ns,0.05158
ist_top_eco_133,max_delays_ns,7
ist_top_eco_133,period_ns,7.5
ist_top_eco_133,power_mw,41.1705
ist_top_eco_133,setup_slack_ns,0.245765
ist_top_eco_133,synth_cells,34684
ist_top_eco_133,timed_endpoints,73274
ist_top_eco_133,wire_length_um,6.28415e+06
ist_top_fill,bench_full_load_end_ns,45692
ist_top_fill,bench_full_load_start_ns,18832
ist_top_fill,bench_idle_end_ns,103305
ist_top_fill,bench_idle_start_ns,3297
ist_top_fill,bench_quarter_rate_end_ns,125499
ist_top_fill,bench_quarter_rate_start_ns,18057
ist_top_fill,bench_shift_stall_cycles,0
ist_top_fill,bench_stream_shifts,3200
ist_top_fill,cell_area_um2,1.05478e+06
ist_top_fill,core_area_um2,3.44083e+06
ist_top_fill,die_area_um2,3.52203e+06
ist_top_fill,excepted_endpoints,8378
ist_top_fill,exceptions,13
ist_top_fill,hold_slack_ns,0.084624
ist_top_fill,max_delays_ns,8
ist_top_fill,period_ns,8.333
ist_top_fill,power_mw,39.1531
ist_top_fill,setup_slack_ns,1.11436
ist_top_fill,synth_cells,33937
ist_top_fill,timed_endpoints,84254
ist_top_fill,wire_length_um,6.61826e+06
ist_top_fill_133,bench_full_load_end_ns,42823
ist_top_fill_133,bench_full_load_start_ns,18650
ist_top_fill_133,bench_idle_end_ns,93088
ist_top_fill_133,bench_idle_start_ns,3088
ist_top_fill_133,bench_quarter_rate_end_ns,114613
ist_top_fill_133,bench_quarter_rate_start_ns,17923
ist_top_fill_133,bench_shift_stall_cycles,0
ist_top_fill_133,bench_stream_shifts,3200
ist_top_fill_133,cell_area_um2,1.05478e+06
ist_top_fill_133,core_area_um2,3.44083e+06
ist_top_fill_133,die_area_um2,3.52203e+06
ist_top_fill_133,excepted_endpoints,8378
ist_top_fill_133,exceptions,13
ist_top_fill_133,hold_slack_ns,0.084624
ist_top_fill_133,max_delays_ns,7
ist_top_fill_133,period_ns,7.5
ist_top_fill_133,power_mw,41.4166
ist_top_fill_133,setup_slack_ns,0.303299
ist_top_fill_133,synth_cells,33937
ist_top_fill_133,timed_endpoints,84254
ist_top_fill_133,wire_length_um,6.61826e+06
