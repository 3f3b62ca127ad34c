# Global routing of the slice on M2 to M5, with repair at SS and FF on its parasitics

set design_input cts.odb
set ::clock_tree_built 1
source flow/corners.tcl

unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# At the placement's 0.25 the hold buffers at the SRAM pins overflowed the north mouth of the channel
# between banks 0 and 1 by 12 tracks on M3 to M5, with 32% of all tracks used.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.20

# Grid origin
# The detailed router works in tiles of seven 0.57 um global routing cells from the grid origin. With
# the origin at 0, a tile edge fell 0.34 um east of bank 0's pin edge, and the router found no path
# from that edge into the pins (DRT-0255). The origin is moved so that every SRAM pin edge lies at
# least a micron inside its tile.
set gcell_size 0.57
set tile_size [expr {7 * $gcell_size}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend pin_edges [list [expr {[$box xMax] / double($dbu)}] east]
    } else {
      lappend pin_edges [list [expr {[$box xMin] / double($dbu)}] west]
    }
  }
}
set best_origin 0.0
set best_margin -1.0
for {set step 0} {$step < 133} {incr step} {
  set origin [expr {$step * 0.03}]
  set margin 1e9
  foreach edge $pin_edges {
    lassign $edge x side
    set offset [expr {fmod($x - $origin + 100 * $tile_size, $tile_size)}]
    set room [expr {$side eq "east" ? $tile_size - $offset : $offset}]
    set margin [expr {min($margin, $room)}]
  }
  if {$margin > $best_margin} {
    set best_margin $margin
    set best_origin $origin
  }
}
puts [format "Grid origin %.2f um, SRAM pin edges at least %.2f um inside their routing tiles" \
  $best_origin $best_margin]

# Global route
# global_route stops on overflow, which is the signal to read the congestion report and change the
# floorplan or the density rather than to route on.
pin_access
global_route -grid_origin [list [expr {round($best_origin * $dbu)}] 0] \
  -congestion_report_file $run_dir/reports/congestion.rpt -verbose
set grid_x [[$block getGCellGrid] getGridX]
if {[lindex $grid_x 3] - [lindex $grid_x 2] != round($gcell_size * $dbu)} {
  error "the global routing cell is no longer $gcell_size um: check the grid origin"
}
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
