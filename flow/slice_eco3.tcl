# Third ECO on the routed slice: the clock root net's via at bank 0's pin edge
#
# Written for an earlier layout, where the second ECO's route left one short.
# The second ECO gave clknet_0_u_cfg.access_clk a wire round bank 0's north end. It comes down M5 on
# the first track east of the SRAM's pin edge (x = 75.612 um against the edge at 75.604 um), and the
# M4 end of its via at y = 95.628 um reaches 15 nm into the SRAM's obstruction. The route left that
# one short for its last four iterations. Here the net loses its wire and is routed again under an M5
# blockage over bank 0's pin column and that first track, as the second ECO did at bank 1. In the
# second ECO's database no other wire uses M5 there within the SRAM's height, so the blockage moves
# only this net. It is taken out before the database is written. No cell moves and no net changes its
# pins, so timing changes only with this net's wire.

set design_input eco2.odb
set ::clock_tree_built 1
set ::env(CORNERS) SS
source flow/corners.tcl
source flow/eco_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]

# The stage acts only on that short. A second ECO route without a marker passes its database on
# unchanged, and a marker on any other net stops the stage, since nothing here is written for it.
set drc [open $run_dir/reports/eco2_drc.rpt]
set marked_nets [lsort -unique [lmap {-> name} [regexp -all -inline {net:(\S+)} [read $drc]] {set name}]]
close $drc
if {![llength $marked_nets]} {
  puts "the second ECO's route left no marker: no net is routed again"
  write_db $run_dir/eco3.odb
  exit
}
set unhandled [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $marked_nets VSS] VDD]
set unhandled [lsearch -all -inline -not -exact $unhandled clknet_0_u_cfg.access_clk]
if {[llength $unhandled]} {
  error "the second ECO's route left markers on nets that this stage does not handle: [join $unhandled {, }]"
}

set sram [$block findInst {u_table.bank\[0\].u_sram.u_ram}]
if {$sram eq "NULL" || [$sram getOrient] ne "MY"} {
  error "bank 0's SRAM is missing or no longer mirrored with its pins on its east edge"
}
set sram_box [$sram getBBox]
set net [$block findNet clknet_0_u_cfg.access_clk]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "clknet_0_u_cfg.access_clk is missing or has no wire"
}

# The blockage runs from 1.3 um inside the pin edge, as at bank 1, to 36 nm outside it, which covers
# the first M5 track (a 24 nm wire at 75.612 um) and leaves the second (75.660 um) free.
set blockage [odb::dbObstruction_create $block $m5 \
  [expr {[$sram_box xMax] - round(1.3 * $dbu)}] [$sram_box yMin] \
  [expr {[$sram_box xMax] + round(0.036 * $dbu)}] [$sram_box yMax]]

# Every other wire on M5 inside the blockage would be torn up by the route: the stage stops if there
# is one, since the blockage was chosen for this net alone.
proc layer_boxes {net layer_name} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
set blocked [$blockage getBBox]
set others {}
foreach other [$block getNets] {
  if {$other eq $net || [$other getWire] eq "NULL"} {
    continue
  }
  foreach box [layer_boxes $other M5] {
    lassign $box x0 y0 x1 y1
    if {$x1 > [$blocked xMin] && $x0 < [$blocked xMax] && $y1 > [$blocked yMin] && $y0 < [$blocked yMax]} {
      lappend others [$other getName]
    }
  }
}
if {[llength $others]} {
  error "other nets use M5 inside the blockage: [join [lsort -unique $others] {, }]"
}
puts "M5 blockage at [$blocked xMin] [$blocked yMin] [$blocked xMax] [$blocked yMax] (dbu); the clock net's M5 before: [layer_boxes $net M5]"

# The net loses its wire and gets new guides from an incremental global route that sees the blockage.
# Nets on which an earlier run of this stage stopped with DRT-1231 lose their wires too (see
# eco_route.tcl).
global_route -start_incremental
odb::dbWire_destroy [$net getWire]
foreach other [dict values [eco_access_nets $block eco3]] {
  if {$other ne $net && [$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
  }
}
global_route -end_incremental

eco_detailed_route $block eco3 -output_drc $run_dir/reports/eco3_drc.rpt -droute_end_iter 10 -verbose 1
odb::dbObstruction_destroy $blockage
puts "the clock net's M5 after: [layer_boxes $net M5]"

check_antennas -report_file $run_dir/reports/eco3_antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets after the third ECO"
}
set drc [open $run_dir/reports/eco3_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "route violations after the third ECO: $markers"

write_db $run_dir/eco3.odb
