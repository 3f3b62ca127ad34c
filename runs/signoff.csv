name,figure,value
lce_slice,bench_bytes_per_kcycle,3997
lce_slice,bench_bytes_per_kcycle_end_ns,112831
lce_slice,bench_bytes_per_kcycle_start_ns,75095
lce_slice,cell_area_um2,4435.43
lce_slice,core_area_um2,17086.8
lce_slice,die_area_um2,17372.8
lce_slice,excepted_endpoints,0
lce_slice,exceptions,1
lce_slice,hold_slack_ns,0.008283
lce_slice,period_ns,0.9434
lce_slice,power_mw,31.6752
lce_slice,setup_slack_ns,0.015681
lce_slice,synth_cells,20382
lce_slice,timed_endpoints,32659
lce_slice,wire_length_um,241907
lce_top,bench_bytes_per_kcycle,3997
lce_top,bench_bytes_per_kcycle_end_ns,112831
lce_top,bench_bytes_per_kcycle_start_ns,75095
lce_top,bench_short_bytes_per_kcycle,4001
lce_top,bench_short_bytes_per_kcycle_end_ns,24664
lce_top,bench_short_bytes_per_kcycle_start_ns,5796
lce_top,cell_area_um2,9788.46
lce_top,core_area_um2,122887
lce_top,die_area_um2,123656
lce_top,excepted_endpoints,96
lce_top,exceptions,11
lce_top,hold_slack_ns,0.008787
lce_top,max_delays_ns,0.9434
lce_top,multicycles,3
lce_top,period_ns,0.9434
lce_top,power_mw,167.194
lce_top,setup_slack_ns,-0.062428
lce_top,synth_cells,51287
lce_top,timed_endpoints,65913
lce_top,wire_length_um,584257
