run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
first_synthesis,lce_slice,synth,,,,,,3173
first_synthesis,lce_top,synth,,,,,,8236
lce_slice_placement,lce_slice,place,154.3,0.0,25.8,0,,3726
