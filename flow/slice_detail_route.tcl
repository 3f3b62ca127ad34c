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

# M5 over the SRAM pin edges
# An M5 track runs inside bank 0's pins, so pin access took those pins up to M5 over the macro, from
# where no path leaves it, and the router stopped (DRT-0255). A blockage 0.1 um wide on M5 over each
# SRAM's pin edge leaves only the planar M4 access. The blockages go again before the database is
# written, because the power straps that cross the SRAMs would short them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.1 * $dbu)}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {[$box xMax] - $strip}]
    } else {
      set x1 [$box xMin]
    }
    lappend pin_blockages [odb::dbObstruction_create $block $m5 $x1 [$box yMin] [expr {$x1 + $strip}] [$box yMax]]
  }
}

detailed_route -output_drc $run_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $run_dir/reports/antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets"
}
write_db $run_dir/route.odb
