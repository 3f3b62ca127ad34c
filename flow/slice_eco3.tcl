# Third ECO on the routed slice: nets shorted against an SRAM at its pin edge
#
# On two layouts the second ECO's route left one short of this kind. On the first,
# clknet_0_u_cfg.access_clk came down M5 on the first track east of bank 0's pin edge (x = 75.612 um
# against the edge at 75.604 um), and the M4 end of its via at y = 95.628 um reached 15 nm into the
# SRAM's obstruction; on the clean route's second ECO, clknet_0_u_cfg.sram_clk did the same at
# y = 93.3 um. The route left each short for its last iterations. Here each net with such a short loses
# its wire and is routed again under an M5 blockage over that SRAM's pin column and the first track
# outside it, as the second ECO did at bank 1. The SRAM's own nets that use M5 inside the blockage
# are routed again with them, and any other net there stops the stage. The blockage is taken out
# before the database is written. No cell moves and no net changes its pins, so timing changes only with these nets' wires.

set design_input eco2.odb
set ::clock_tree_built 1
set ::env(CORNERS) SS
source flow/corners.tcl
source flow/eco_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]

# The second ECO's markers, each as its sources and its box in database units
proc read_markers {file} {
  global dbu
  set in [open $file]
  set text [read $in]
  close $in
  set markers {}
  foreach {-> srcs x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    lappend markers [dict create srcs $srcs layer $layer box [lmap value [list $x0 $y0 $x1 $y1] {
      expr {round($value * $dbu)}}]]
  }
  if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
    error "$file has markers that this stage cannot read"
  }
  return $markers
}
set markers [read_markers $run_dir/reports/eco2_drc.rpt]
if {![llength $markers]} {
  puts "the second ECO's route left no marker: no net is routed again"
  write_db $run_dir/eco3.odb
  exit
}

# An SRAM's pin edge is its east edge when it is mirrored (MY) and its west edge otherwise.
proc pin_edge {sram} {
  set box [$sram getBBox]
  return [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
}

# Each marker must be a short on M4 or M5 between one signal net and an SRAM, within 0.1 um of the
# SRAM's pin edge; VDD and VSS markers are left to sign-off, as before. Anything else stops the stage,
# since nothing here is written for it.
set shorted {}
set unhandled {}
foreach marker $markers {
  set nets [regexp -all -inline {net:(\S+)} [dict get $marker srcs]]
  set insts [regexp -all -inline {inst:(\S+)} [dict get $marker srcs]]
  set names [lmap {-> name} $nets {set name}]
  if {[llength $names] && ![llength [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]]} {
    continue
  }
  set handled 0
  if {[llength $nets] == 2 && [llength $insts] == 2 && [dict get $marker layer] in {M4 M5}} {
    set net [$block findNet [lindex $nets 1]]
    set sram [$block findInst [lindex $insts 1]]
    lassign [dict get $marker box] x0 y0 x1 y1
    if {$net ne "NULL" && $sram ne "NULL" && [[$sram getMaster] isBlock] && [$net getWire] ne "NULL" &&
        abs(($x0 + $x1) / 2 - [pin_edge $sram]) <= 0.1 * $dbu} {
      dict set shorted [$net getName] [list $net $sram]
      set handled 1
    }
  }
  if {!$handled} {
    lappend unhandled [dict get $marker srcs]
  }
}
if {[llength $unhandled]} {
  error "the second ECO's route left markers that this stage does not handle: [join $unhandled {; }]"
}

# The blockage runs from 1.3 um inside the pin edge, as at bank 1, to 36 nm outside it, which covers
# the first M5 track (a 24 nm wire 8 nm outside the edge) and leaves the second free.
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
set blockages {}
set blocked_srams {}
dict for {name pair} $shorted {
  lassign $pair net sram
  if {[dict exists $blocked_srams [$sram getName]]} {
    continue
  }
  set box [$sram getBBox]
  set edge [pin_edge $sram]
  if {[$sram getOrient] eq "MY"} {
    set x0 [expr {$edge - round(1.3 * $dbu)}]
    set x1 [expr {$edge + round(0.036 * $dbu)}]
  } else {
    set x0 [expr {$edge - round(0.036 * $dbu)}]
    set x1 [expr {$edge + round(1.3 * $dbu)}]
  }
  set blockage [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
  lappend blockages $blockage
  dict set blocked_srams [$sram getName] [$blockage getBBox]
  puts "M5 blockage at $x0 [$box yMin] $x1 [$box yMax] (dbu) along [$sram getName]'s pin edge"
}

# Every other wire on M5 inside a blockage would be torn up by the route. A net of that SRAM's own
# pins is routed again with the shorted nets, as the second ECO did with the read data nets beside a
# short (on the clean route, bank 0's read_data[7]); any other net stops the stage, since the blockage
# was chosen for the SRAM's nets alone.
proc on_sram {net sram} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $sram} {
      return 1
    }
  }
  return 0
}
set others {}
set neighbours {}
foreach other [$block getNets] {
  if {[dict exists $shorted [$other getName]] || [$other getWire] eq "NULL"} {
    continue
  }
  foreach box [layer_boxes $other M5] {
    lassign $box x0 y0 x1 y1
    dict for {sram_name blocked} $blocked_srams {
      if {$x1 > [$blocked xMin] && $x0 < [$blocked xMax] && $y1 > [$blocked yMin] && $y0 < [$blocked yMax]} {
        if {[on_sram $other [$block findInst $sram_name]]} {
          dict set neighbours [$other getName] $other
        } else {
          lappend others [$other getName]
        }
      }
    }
  }
}
if {[llength $others]} {
  error "other nets use M5 inside the blockage: [join [lsort -unique $others] {, }]"
}

# The shorted nets lose their wires, as do nets on which an earlier run of this stage stopped with
# DRT-1231 (see eco_route.tcl), and get new guides from an incremental global route that sees the
# blockages.
global_route -start_incremental
dict for {name pair} $shorted {
  set net [lindex $pair 0]
  puts "$name's M5 before: [layer_boxes $net M5]"
  odb::dbWire_destroy [$net getWire]
}
foreach other [dict values [dict merge $neighbours [eco_access_nets $block eco3]]] {
  if {![dict exists $shorted [$other getName]] && [$other getWire] ne "NULL"} {
    puts "[$other getName] is routed again as well"
    odb::dbWire_destroy [$other getWire]
  }
}
global_route -end_incremental

eco_detailed_route $block eco3 -output_drc $run_dir/reports/eco3_drc.rpt -droute_end_iter 10 -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
dict for {name pair} $shorted {
  puts "$name's M5 after: [layer_boxes [lindex $pair 0] M5]"
}

check_antennas -report_file $run_dir/reports/eco3_antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets after the third ECO"
}
set drc [open $run_dir/reports/eco3_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "route violations after the third ECO: $markers"

write_db $run_dir/eco3.odb
