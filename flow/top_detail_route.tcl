# Detailed routing of the top, only from a global route that meets timing within a few picoseconds

set design_input grt_repair.odb
source flow/top_corners.tcl

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
    error [format "global route misses timing at %s (setup %.1f ps, hold %.1f ps): repair before routing" \
      $corner $setup $hold]
  }
}

# A run may stop the route after fewer iterations than the settings give (make TOP_ROUTE_ITERATIONS=N).
# On run 14 at 8 threads the violations fell from 44,456 after the first iteration to 10,433 after the
# eighth, by about 4% an iteration, about 9 minutes each, so that the full 64 would take most of a day.
# A shorter route still gives a database, GDS and a sign-off run with its violations listed. The
# markers are written every second iteration, so that their places can be read during the run.
if {[info exists ::env(TOP_ROUTE_ITERATIONS)] && $::env(TOP_ROUTE_ITERATIONS) ne ""} {
  set detail_route_iterations $::env(TOP_ROUTE_ITERATIONS)
}
puts "detailed route iterations: $detail_route_iterations"
detailed_route -output_drc $run_dir/reports/route_drc.rpt -droute_end_iter $detail_route_iterations \
  -drc_report_iter_step 2 -verbose 1
check_antennas -report_file $run_dir/reports/antenna.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
write_db $run_dir/route.odb
