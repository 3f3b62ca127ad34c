# Global route of the placed database, for its congestion only (nothing is saved)

set design_input place.odb
source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $run_dir/reports/place_congestion.rpt -verbose
