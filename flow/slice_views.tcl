# Abstract and SS timing view of the placed slice, for the top's floorplan and placement

set writing_views 1
set design_input place.odb
source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $run_dir/lce_slice.lef
write_timing_model -library_name lce_slice_ss -cell_name lce_slice $run_dir/lce_slice.lib
