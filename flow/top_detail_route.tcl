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

detailed_route -output_drc $run_dir/reports/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
check_antennas -report_file $run_dir/reports/antenna.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
write_db $run_dir/route.odb
