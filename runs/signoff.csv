name,figure,value
lce_slice,bench_bytes_per_kcycle,3997
lce_slice,bench_bytes_per_kcycle_end_ns,106436
lce_slice,bench_bytes_per_kcycle_start_ns,68700
lce_slice,cell_area_um2,4381.86
lce_slice,core_area_um2,17086.8
lce_slice,die_area_um2,17372.8
lce_slice,excepted_endpoints,0
lce_slice,exceptions,1
lce_slice,hold_slack_ns,0.002957
lce_slice,period_ns,0.9434
lce_slice,power_mw,31.7286
lce_slice,setup_slack_ns,0.026588
lce_slice,synth_cells,20382
lce_slice,timed_endpoints,32659
lce_slice,wire_length_um,241116
