name,figure,value
dir_slice,bench_slice_lookups_per_kcycle,1000
dir_slice,bench_stream_lookups_per_kcycle,500
dir_slice,cell_area_um2,5480.39
dir_slice,core_area_um2,18333
dir_slice,die_area_um2,18926.9
dir_slice,excepted_endpoints,0
dir_slice,exceptions,4
dir_slice,hold_slack_ns,0.010003
dir_slice,period_ns,1
dir_slice,power_mw,106.374
dir_slice,setup_slack_ns,0.011335
dir_slice,synth_cells,29202
dir_slice,timed_endpoints,44346
dir_slice,wire_length_um,380976
