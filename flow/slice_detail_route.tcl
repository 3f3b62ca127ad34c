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

# Router tiles
# The detailed router works in tiles of seven global routing cells from the cell grid's origin. With
# the origin at 0, a tile edge fell 0.34 um east of bank 0's pin edge, and the router found no path
# from that edge into the pins (DRT-0255). The grid is moved west so that every SRAM pin edge lies at
# least a micron inside its tile; the global route's guides are read onto the moved cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell [expr {[lindex $grid_x 3] - [lindex $grid_x 2]}]
set tile [expr {7 * $gcell}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend pin_edges [expr {[$inst getOrient] eq "MY" ? [list [$box xMax] east] : [list [$box xMin] west]}]
  }
}
set best_shift 0
set best_margin -1
for {set shift 0} {$shift < $tile} {incr shift 30} {
  set margin $tile
  foreach edge $pin_edges {
    lassign $edge x side
    set offset [expr {($x - $shift) % $tile}]
    set margin [expr {min($margin, $side eq "east" ? $tile - $offset : $offset)}]
  }
  if {$margin > $best_margin} {
    set best_margin $margin
    set best_shift $shift
  }
}
set origin [expr {$best_shift - $tile}]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX $origin [expr {([$die xMax] - $origin) / $gcell + 1}] $gcell
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 3] - [lindex $grid_y 2]}]
puts [format "Router grid from x = %.2f um, SRAM pin edges at least %.2f um inside their tiles" \
  [expr {$origin / double($dbu)}] [expr {$best_margin / double($dbu)}]]

detailed_route -output_drc $run_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $run_dir/reports/antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets"
}
write_db $run_dir/route.odb
