name,figure,value
dir_slice,bench_peak_end_ns,37114
dir_slice,bench_peak_lookups_per_kcycle,1000
dir_slice,bench_peak_start_ns,33114
dir_slice,bench_slice_lookups_per_kcycle,1000
dir_slice,bench_stream_lookups_per_kcycle,500
dir_slice,cell_area_um2,5631.99
dir_slice,core_area_um2,18333
dir_slice,die_area_um2,18926.9
dir_slice,excepted_endpoints,0
dir_slice,exceptions,4
dir_slice,hold_slack_ns,0.01425
dir_slice,period_ns,1
dir_slice,power_mw,109.232
dir_slice,setup_slack_ns,0.02928
dir_slice,synth_cells,29202
dir_slice,timed_endpoints,44466
dir_slice,wire_length_um,383262
dir_top,bench_hit_latency_cycles,9
dir_top,bench_lookups_per_kcycle,995
dir_top,bench_lookups_per_kcycle_all_ndr,979
dir_top,bench_stride_changing_lookups_per_kcycle,500
dir_top,bench_stride_unchanged_lookups_per_kcycle,1000
dir_top,bench_workload_end_ns,56066
dir_top,bench_workload_start_ns,44066
dir_top,cell_area_um2,9910.24
dir_top,core_area_um2,128899
dir_top,die_area_um2,130734
dir_top,excepted_endpoints,12
dir_top,exceptions,13
dir_top,hold_slack_ns,0.011135
dir_top,max_delays_ns,1
dir_top,period_ns,1
dir_top,power_mw,498.746
dir_top,setup_slack_ns,0.029889
dir_top,synth_cells,39353
dir_top,timed_endpoints,78058
dir_top,wire_length_um,756628
