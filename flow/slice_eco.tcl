# ECO on the routed slice: clock buffers across the SRAMs, slew repair and a new route at the markers
# that the detailed route left
#
# Not part of the build: the finish stage reads route.odb. The edits below run, but the detailed route
# at the end fails in a new session (see the routed slice's record), so the stage stops there.

set design_input route.odb
set ::clock_tree_built 1
# Sign-off judges clock slew at TT, so TT is loaded beside SS and FF.
set ::env(CORNERS) {SS TT FF}
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Extracted parasitics
define_process_corner -ext_model_index 0 X
proc read_extraction {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_extraction $run_dir/route.spef

# Clock pin slew (worst of the three corners, SRAMs apart) and arrival at the registers
proc clock_report {file} {
  set out [open $file w]
  set over 0
  set worst 0.0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60} {
      incr over
      puts $out [format "clock pin slew %.1f ps at %s" $slew [get_full_name $pin]]
    }
  }
  puts $out [format "register clock pins over 60 ps: %d, worst %.1f ps" $over $worst]
  set arrivals {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $by_corner {
      dict lappend arrivals $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner times} $arrivals {
    set times [lsort -real $times]
    puts $out [format "clock arrival at %d registers, %s: min %.1f mean %.1f max %.1f ps" [llength $times] \
      $corner [lindex $times 0] [mean_clock_arrival clk $corner] [lindex $times end]]
  }
  close $out
}

set report $run_dir/reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report
clock_report $run_dir/reports/eco_clock_before.rpt
stage_summary eco_before

# Placement and nets before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Markers left by the detailed route
# In the routed slice of commit 35fe878 the route left two M4 shorts at bank 1's read_data[29]. Its pin
# is a 0.024 um M4 square at the SRAM's west edge, with the SRAM's own VSS stripe 24 nm above it inside
# the obstruction. The global route sent the net up to M5 in the column of cells that straddles that
# edge, where it counts the M5 tracks over the SRAM as free. A wire there can only come down inside the
# SRAM, and the detailed route left exactly that: a V4 and an M4 jog across the VSS stripe. M5 is
# blocked along every SRAM's pin edge while the ECO routes, and every net named by a marker of the
# route's report is routed again, with every net whose guides pass within 1.5 um of the marker.
set strip_width [expr {round(0.5 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set strips {}
foreach sram $srams {
  set box [$sram getBBox]
  if {[[[$sram findITerm {rd_out[0]}] getBBox] xMin] == [$box xMin]} {
    set x0 [$box xMin]
  } else {
    set x0 [expr {[$box xMax] - $strip_width}]
  }
  set x1 [expr {$x0 + $strip_width}]
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $m5 && [$shape xMin] < $x1 && [$shape xMax] > $x0} {
          error "a $supply strap crosses the M5 strip at [$sram getName]'s pin edge"
        }
      }
    }
  }
  lappend strips [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
}

# Each marker of the report is a "violation type" line, a "srcs" line and a "bbox" line.
set drc [open $run_dir/reports/route_drc.rpt]
set markers {}
foreach line [split [read $drc] "\n"] {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
    set marker [dict create type $type nets {}]
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    # Net names keep their backslashes, so the line is split by pattern rather than as a list.
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict lappend marker nets $net
      }
    }
    # A cell pin stands for its net.
    foreach {-> inst_name pin_name} [regexp -all -inline {iterm:(\S+)/([^/\s]+)} $sources] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL" && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict lappend marker nets [$iterm getNet]
      }
    }
  } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line \
             -> x0 y0 x1 y1 layer]} {
    if {![info exists marker]} {
      error "a bbox line without its violation type in reports/route_drc.rpt: $line"
    }
    if {![llength [dict get $marker nets]]} {
      error "a marker of type [dict get $marker type] at ($x0, $y0) on $layer names no signal net"
    }
    dict set marker box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lappend markers $marker
    unset marker
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|congestion)} $line]} {
    error "an unparsed line in reports/route_drc.rpt: $line"
  }
}
close $drc
if {[info exists marker]} {
  error "the last marker of reports/route_drc.rpt has no bbox line"
}
puts "markers left by the detailed route: [llength $markers]"

set margin [expr {round(1.5 * $dbu)}]
set rerouted {}
foreach marker $markers {
  lassign [dict get $marker box] mx0 my0 mx1 my1
  foreach net [dict get $marker nets] {
    if {$net ni $rerouted} {
      lappend rerouted $net
    }
  }
  foreach net [$block getNets] {
    if {$net in $rerouted} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $mx1 + $margin && [$box xMax] > $mx0 - $margin &&
          [$box yMin] < $my1 + $margin && [$box yMax] > $my0 - $margin} {
        lappend rerouted $net
        break
      }
    }
  }
}
puts "nets routed again at the markers: [llength $rerouted]"

global_route -start_incremental

# Clock leaves across bank 0
# The tree builder put several leaf buffers of u_cfg's gated clocks over bank 0, between registers on
# both sides of it, and legalization moved each buffer to one side. Its net then runs around the end
# of the SRAM, about 100 um, to the registers on the other side, which see up to 170 ps of clock slew.
# Each group of registers that an SRAM separates from its leaf driver gets a clock buffer of its own.
proc across_sram {from to} {
  global srams
  lassign $from x0 y0
  lassign $to x1 y1
  foreach sram $srams {
    set box [$sram getBBox]
    if {min($x0, $x1) < [$box xMin] && max($x0, $x1) > [$box xMax] &&
        min($y0, $y1) > [$box yMin] && max($y0, $y1) < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set separated {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [across_sram [pin_centre $driver] [pin_centre $iterm]]} {
    dict lappend separated [[$iterm getNet] getName] [list $pin {*}[pin_centre $iterm]]
  }
}

# insert_buffer legalizes each buffer at once, and stops with a floating point exception in a session
# whose detailed placement grid is not built. A detailed placement with every cell LOCKED builds it and
# moves nothing.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Registers within 20 um of the first one left share a buffer at their centre.
set group_span [expr {20 * $dbu}]
set clock_buffer BUFx4_ASAP7_75t_L
set clock_lines {}
set index 0
dict for {net_name sinks} $separated {
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] -> seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink pin x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group] * $dbu)}]
    # insert_buffer appends a number to both names, so they are set afterwards.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_buffer \
      -load_pins [lmap sink $group {lindex $sink 0}] -location [list $x $y] -buffer_name clkbuf_eco]]
    $buffer rename clkbuf_eco_$index
    [[$buffer findITerm Y] getNet] rename clknet_eco_$index
    lappend clock_lines [format "clkbuf_eco_%d at (%.1f, %.1f) um drives %d registers of %s" $index $x $y \
      [llength $group] $net_name]
    incr index
  }
}
foreach line $clock_lines {
  puts $line
}

# Slew repair on the extracted parasitics
# The nets that repair changes are timed on global route estimates until the next extraction, so it
# aims a tenth inside the limits.
repair_design -slew_margin 10 -cap_margin 10

# Only new and resized cells move: the rest stay LOCKED while they are legalized.
proc legalize_changes {} {
  global block before
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
legalize_changes

# Timing after the edits, with hold repair only where a corner misses
proc worst_slack {side} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
stage_summary eco_repaired
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  legalize_changes
  stage_summary eco_hold
}
if {[worst_slack max] < 0} {
  error [format "setup misses by %.1f ps after the ECO's edits" [worst_slack max]]
}

# Nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && [dict exists $net_pins $name] &&
      [dict get $net_pins $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net $rerouted {
  dict set touched [$net getName] $net
}
puts "nets with their wires removed: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $run_dir/reports/eco_congestion.rpt

# Every net to be routed again must have guides from the incremental global route. The guides of the
# other nets stay: with them cleared, the detailed router took those nets' wires for open nets
# ("pin not visited", over 4,000 nets) and stopped with a segmentation fault in its first iteration.
# With them kept, it counted 501,508 violations at 30% of its first iteration.
dict for {name net} $touched {
  if {![llength [$net getGuides]]} {
    error "$name is to be routed again but has no guides"
  }
}

# Detailed route
detailed_route -output_drc $run_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $run_dir/reports/eco_antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets after the ECO"
}
set drc [open $run_dir/reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
if {$markers > 0} {
  error "the ECO's detailed route left $markers violations (reports/eco_drc.rpt)"
}

# Timing on the new extraction
read_extraction $run_dir/eco.spef
set report $run_dir/reports/eco_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
set out [open $report a]
foreach line $clock_lines {
  puts $out $line
}
close $out
clock_report $run_dir/reports/eco_clock.rpt
stage_summary eco

write_db $run_dir/eco.odb
