# Congestion probe of the top: its global route with five extra iterations, the overflow left in place
# and the congestion report written, for reading where a floorplan overflows without waiting for the
# routing stage's fifty iterations. Run by hand on a copy of cts.odb in a run folder of its own:
#   LEVEL=lce_top RUN_DIR=<folder> FLOW_HOME=... SLICE_VIEWS=... openroad -exit flow/top_route_probe.tcl

set design_input cts.odb
source flow/top_corners.tcl
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $run_dir/reports/congestion.rpt -verbose
write_db $run_dir/grt_probe.odb
