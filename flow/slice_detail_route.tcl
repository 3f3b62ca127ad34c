# Detailed routing of the slice, only from a global route that meets timing within a few picoseconds

set design_input grt.odb
set ::clock_tree_built 1
source flow/corners.tcl

unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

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

detailed_route -output_drc $run_dir/reports/route_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $run_dir/reports/antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets"
}
write_db $run_dir/route.odb
