run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
first_synthesis,lce_slice,synth,,,,,,3173
first_synthesis,lce_top,synth,,,,,,8236
lce_slice_placement,lce_slice,place,154.3,0.0,25.8,0,,3726
lce_slice_scan,lce_slice,stitch,,,,,,3726
lce_slice_cts,lce_slice,cts,42.8,0.0,8.1,,,4305
lce_slice_route,lce_slice,grt,,,,12,,4305
lce_slice_route,lce_slice,grt,-10.6,-17.0,-4.3,0,,4349
lce_slice_route,lce_slice,route,,,,0,,
lce_top_descriptor_read,lce_top,synth,,,,,,7121
lce_top_placement,lce_top,place,-30.2,-480.7,13.7,,,8236
lce_top_placement,lce_top,place,-81.4,-3813.1,12.9,,,8022
lce_top_placement,lce_top,place,-8.3,-15.9,13.2,,,8629
lce_top_scan,lce_top,stitch,,,,,,8629
lce_slice_route,lce_slice,grt,11.3,0.0,3.7,0,,4413
lce_slice_route,lce_slice,route,,,,,3261,
lce_top_clock_tree,lce_top,htree,,,,,,9264
lce_top_route,lce_top,grt,,,,4881,,9264
lce_top_route,lce_top,place,-186.3,-226062.8,,,,
lce_top_route,lce_top,grt,,,,121332,,
lce_slice_route,lce_slice,grt,11.9,0.0,10.0,0,,4396
lce_slice_route,lce_slice,grt,11.3,0.0,4.4,0,,4382
lce_top_route,lce_top,place,-141.4,-1048.1,13.9,,,
lce_top_route,lce_top,place,-9.4,-9.4,14.1,,,
lce_top_route,lce_top,place,-90.9,-904.5,25.8,,,
lce_top_route,lce_top,cts,-327.5,-17084.0,-515.5,,,10009
lce_top_route,lce_top,cts,-221.7,-463.0,-188.0,,,9986
lce_top_route,lce_top,grt,,,,6451,,
lce_top_route,lce_top,cts,-105.7,-13386.5,-115.1,,,9801
lce_top_route,lce_top,place,-47.5,-306.0,25.6,,,
lce_top_route,lce_top,cts,-94.2,-4734.3,-141.8,,,10070
lce_top_route,lce_top,grt,,,,3083,,
lce_top_route,lce_top,place,-33.2,-150.8,25.7,,,
lce_top_route,lce_top,cts,-93.3,-8663.8,-115.1,,,10122
lce_top_route,lce_top,grt,,,,1921,,
lce_top_route,lce_top,place,24.5,0.0,28.4,,,
lce_top_route,lce_top,cts,-12.0,-12.0,5.6,,,10154
lce_top_route,lce_top,grt,,,,2667,,
lce_slice_route,lce_slice,route,26.6,0.0,3.0,,2,4382
lce_slice_signoff,lce_slice,signoff,26.6,,3.0,,2,4382
lce_top_route,lce_top,cts,-4.4,-4.4,7.3,,,9934
lce_top_route,lce_top,cts,-45.1,-455.7,4.1,,,9924
lce_top_route,lce_top,grt,,,,337,,
lce_top_route,lce_top,cts,-11.1,-11.1,7.7,,,9775
lce_top_route,lce_top,cts,1.3,0.0,-1.5,,,9931
lce_top_route,lce_top,grt,,,,251,,
lce_top_route,lce_top,cts,-22.6,-31.5,3.6,,,9974
lce_top_route,lce_top,grt,,,,453,,
lce_top_route,lce_top,grt,-235.0,-733.7,-4.5,0,,10083
lce_top_route,lce_top,grt,-2.8,-2.8,4.8,0,,10156
lce_top_route,lce_top,route,,,,,5737,
lce_top_signoff,lce_top,final,-135.6,-6206.0,-79.3,,5737,10156
lce_top_route,lce_top,cts,-142.1,-4564.0,-143.5,,,10034
lce_top_route,lce_top,grt,,,,353,,
lce_top_route,lce_top,cts,-24.6,-46.5,-77.1,,,9829
lce_top_route,lce_top,grt,-109.9,-827.3,-83.3,0,,9903
lce_top_route,lce_top,grt_repair,-23.2,-61.9,-83.3,,,9981
lce_slice_route,lce_slice,eco2,36.6,0.0,8.1,,1,4391
lce_top_route,lce_top,cts,-87.9,-87.9,-43.4,,,10135
lce_top_route,lce_top,grt,-299.8,-3028.9,-50.2,0,,10213
lce_top_route,lce_top,grt_repair,-77.9,-77.9,-50.2,,,10304
lce_top_route,lce_top,route,,,,,3845,
lce_top_route,lce_top,eco_shift,,,,,2165,
lce_top_route,lce_top,eco,6.5,,14.5,,1051,10408
lce_slice_route,lce_slice,cts,37.9,0.0,2.5,,,4352
lce_slice_route,lce_slice,grt,19.3,0.0,9.9,0,,4425
lce_top_route,lce_top,cts,-79.3,-171.3,-60.2,,,9537
lce_top_route,lce_top,grt_repair,50.1,0.0,-57.2,0,,9645
lce_top_route,lce_top,route,,,,,85,
lce_top_route,lce_top,cts,-74.1,-150.9,-79.8,,,9505
lce_top_route,lce_top,grt_repair,48.1,0.0,-65.9,0,,9610
lce_slice_route,lce_slice,route,,,,,0,
lce_top_route,lce_top,route,,,,,0,
lce_top_route,lce_top,eco_shift,,,,,0,
lce_slice_route,lce_slice,finish,18.0,0.0,4.4,,0,4425
lce_slice_signoff,lce_slice,signoff,18.0,,4.4,,0,4425
lce_top_route_22,lce_top,route_gate_SS,33.5,,7.4,0,,
lce_top_route_22,lce_top,route,,,,,0,
lce_top_route_22,lce_top,eco_shift,,,,,241,
lce_top_route_22,lce_top,eco_func,,,,,314,
lce_top_route_22,lce_top,eco_func_ff,,,,,0,
lce_slice_route,lce_slice,eco,,,,,0,
lce_slice_route,lce_slice,eco2,8.4,0.0,8.0,,721,
lce_slice_route,lce_slice,eco2,8.4,0.0,8.0,,1,4433.7
lce_slice_route,lce_slice,eco3,,,,,0,
lce_slice_route,lce_slice,eco4,,,,,0,
lce_slice_signoff,lce_slice,final,15.7,,8.3,,0,4435.4
lce_top_route_23,lce_top,route_gate,44.7,0.0,5.6,0,,9665.18
lce_top_route_23,lce_top,route,,,,,0,
lce_top_route_23,lce_top,eco_shift,,,10.0,,0,
lce_top_route_23,lce_top,eco_func,-43.6,,12.3,,0,
lce_top_route_23,lce_top,eco_func_ff,,,10.0,,0,
lce_top_signoff_23,lce_top,final,-117.5,,3.8,,0,9773.5
lce_top_route_24,lce_top,synth,,,,,,14054.0
lce_top_route_24,lce_top,cts,-50.1,-326.1,2.4,,,9522.94
lce_top_route_24,lce_top,route_gate,37.0,0.0,5.3,0,,9619.52
lce_top_route_24,lce_top,route,,,,,0,
lce_top_route_24,lce_top,eco_shift,,,10.0,,0,
lce_top_route_24,lce_top,eco_func,-121.1,,10.7,,0,
lce_top_route_24,lce_top,eco_func_extracted,-123.6,,,,,
lce_top_route_25,lce_top,synth,,,,,,14054.0
lce_top_route_25,lce_top,cts,-48.2,-154.5,3.3,,,9463.29
lce_top_route_25,lce_top,grt,-1.3,-1.3,0.2,0,,9502.62
lce_top_route_25,lce_top,route_gate,50.1,0.0,5.5,0,,9545.77
lce_top_route_25,lce_top,route,,,,,0,
lce_top_route_25,lce_top,eco_shift,,,10.0,,0,
lce_top_route_25,lce_top,eco_func,50.0,,12.7,,,
lce_top_route_25,lce_top,eco_func_route,,,,,0,
lce_top_route_25,lce_top,eco_func_extracted,-18.7,,9.0,,,
lce_top_route_25,lce_top,eco_func_setup,51.4,,12.7,,,
lce_top_route_25,lce_top,eco_func_setup_route,,,,,0,
lce_top_route_25,lce_top,eco_func_setup_extracted,10.8,0.0,9.0,,,
lce_top_route_25,lce_top,eco_func_ff_delay_cells,,,10.0,,0,
lce_top_route_25,lce_top,eco_func_ff_delay_cells_extracted,-60.3,-4371.9,10.0,,,
lce_slice_signoff,lce_slice,final_rebuilt,15.7,,8.3,,0,4435.4
lce_top_route_25,lce_top,eco_func_ff,,,10.0,,0,
lce_top_route_25,lce_top,eco_func_ff_extracted,10.8,0.0,10.0,,,
lce_top_route_26,lce_top,cts,-102.3,-10725.7,7.3,,,9638.5
lce_top_route_26,lce_top,grt_repair1,48.4,,5.1,,,
lce_top_route_26,lce_top,grt_repair2,26.1,,5.1,,,
lce_top_route_26,lce_top,grt_repair3,48.7,,5.1,,,
lce_top_route_26,lce_top,route_gate,50.6,,5.1,,,9710.29
lce_top_route_26,lce_top,route,,,,,0,
lce_top_route_26,lce_top,eco_shift,,,,,0,
lce_top_route_26,lce_top,eco_func,31.9,,,,0,9746.7
lce_top_route_26,lce_top,eco_func_setup,34.5,,,,0,9783.35
lce_top_route_26,lce_top,eco_func_setup_extracted,-62.4,-903.7,20.3,,,
lce_top_route_26,lce_top,eco_func_ff,,,6.4,,0,9786.2
lce_top_signoff,lce_top,final_run26,-62.4,-903.6,8.8,,0,9788.5
