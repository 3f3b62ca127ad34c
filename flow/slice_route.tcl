# Global routing of the slice on M2 to M5 with repair at SS and FF; ROUTE_STEP=detail adds the detailed route

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set design_input [expr {$step eq "global" ? "cts.odb" : "grt.odb"}]
set ::clock_tree_built 1
source flow/corners.tcl

unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

if {$step eq "global"} {

  # Global route
  # global_route stops on overflow, which is the signal to read the congestion report and change
  # the floorplan or the density rather than to route on.
  pin_access
  global_route -congestion_report_file $run_dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  stage_summary grt_before_repair

  # Repair with global route parasitics
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_repair.rpt

  estimate_parasitics -global_routing
  set report $run_dir/reports/grt_timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  stage_summary grt
  write_db $run_dir/grt.odb

} else {

  # Detailed route, only from a global route that met timing within a few picoseconds
  estimate_parasitics -global_routing
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < -20 || $hold < -10} {
      error [format "global route misses timing at %s (setup %.1f ps, hold %.1f ps): repair before routing" \
        $corner $setup $hold]
    }
  }

  detailed_route -output_drc $run_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 -verbose 1
  check_antennas -report_file $run_dir/reports/antenna.rpt
  if {![design_is_routed]} {
    error "the slice has unrouted nets"
  }
  write_db $run_dir/route.odb
}
