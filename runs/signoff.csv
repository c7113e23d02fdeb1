name,figure,value
ist_top,bench_full_load_end_ns,45676
ist_top,bench_full_load_start_ns,18815
ist_top,bench_idle_end_ns,103289
ist_top,bench_idle_start_ns,3281
ist_top,bench_quarter_rate_end_ns,125499
ist_top,bench_quarter_rate_start_ns,18057
ist_top,bench_shift_stall_cycles,0
ist_top,bench_stream_shifts,3200
ist_top,cell_area_um2,1.03711e+06
ist_top,core_area_um2,3.44083e+06
ist_top,die_area_um2,3.52203e+06
ist_top,excepted_endpoints,7928
ist_top,exceptions,14
ist_top,hold_slack_ns,0.082842
ist_top,max_delays_ns,8
ist_top,period_ns,8.333
ist_top,power_mw,38.5549
ist_top,setup_slack_ns,0.258804
ist_top,synth_cells,34788
ist_top,timed_endpoints,72647
ist_top,wire_length_um,6.68465e+06
ist_top_eco,bench_full_load_end_ns,45676
ist_top_eco,bench_full_load_start_ns,18815
ist_top_eco,bench_idle_end_ns,103289
ist_top_eco,bench_idle_start_ns,3281
ist_top_eco,bench_quarter_rate_end_ns,125499
ist_top_eco,bench_quarter_rate_start_ns,18057
ist_top_eco,bench_shift_stall_cycles,0
ist_top_eco,bench_stream_shifts,3200
ist_top_eco,cell_area_um2,1.03839e+06
ist_top_eco,core_area_um2,3.44083e+06
ist_top_eco,die_area_um2,3.52203e+06
ist_top_eco,excepted_endpoints,7970
ist_top_eco,exceptions,14
ist_top_eco,hold_slack_ns,0.083115
ist_top_eco,max_delays_ns,8
ist_top_eco,period_ns,8.333
ist_top_eco,power_mw,38.5891
ist_top_eco,setup_slack_ns,0.257697
ist_top_eco,synth_cells,34850
ist_top_eco,timed_endpoints,72731
ist_top_eco,wire_length_um,6.7124e+06
