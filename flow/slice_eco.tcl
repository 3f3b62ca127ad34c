# ECO on the routed slice: clock buffers across the SRAMs, slew and hold repair, and a new route of
# the changed nets and of the nets at the detailed route's markers

set design_input route.odb
set ::clock_tree_built 1
# Sign-off judges clock slew at TT, so TT is loaded beside SS and FF.
set ::env(CORNERS) {SS TT FF}
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Parasitics from slice_route_extract.tcl, which extracts in a session of its own
foreach corner $corners {
  read_spef -corner $corner $run_dir/route.spef
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $run_dir/reports/eco_before.rpt
stage_summary eco_before

remove_fillers
global_route -start_incremental

# Placement and nets before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

# Clock leaves across an SRAM
# The tree builder put several leaf buffers of u_cfg's gated clocks over bank 0 or bank 2, between
# registers on both sides of it, and legalization moved each buffer to one side. Its net then runs
# around the end of the SRAM, about 100 um, to the registers on the other side, which see up to 170 ps
# of clock slew. Each group of registers that an SRAM separates from its leaf driver gets a buffer.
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
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [lmap sink $group {lindex $sink 0}] -location [list $x $y] -buffer_name clkbuf_eco]]
    $buffer rename clkbuf_eco_$index
    [[$buffer findITerm Y] getNet] rename clknet_eco_$index
    puts [format "clkbuf_eco_%d at (%.1f, %.1f) um drives %d registers of %s" $index $x $y \
      [llength $group] $net_name]
    incr index
  }
}

# Slew repair
# Nets that the repair creates have no parasitics until the next extraction (EST-0027), so it aims
# a tenth inside the limits.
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
stage_summary eco_repaired

# Hold repair where a corner misses
proc worst_slack {side} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  legalize_changes
  stage_summary eco_hold
}
if {[worst_slack max] < 0} {
  error [format "setup misses by %.1f ps after the ECO's edits" [worst_slack max]]
}

# Nets whose pins changed or moved
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && [dict exists $net_pins $name] &&
      [dict get $net_pins $name] != [llength [$net getITerms]]} {
    dict set rerouted $name $net
  }
}

# Nets at the detailed route's markers
# Names in the report keep their backslashes, which is how the database spells them too.
set drc [open $run_dir/reports/route_drc.rpt]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $drc]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set rerouted $name $net
  }
}
close $drc

# Pins without an access point
# The ECO's first route stopped in its third iteration with DRT-1231 at the first pin of an untouched
# net on an earlier layout, and at the second on the clean route. A net that the router stops on loses
# its wires too, and is routed with the changed nets; a routing again after such a stop started from
# the stopped route's wires and doubled its markers.
foreach pin_name {{u_class_map.word\[24\].classes\[30\]$_DFF_P_/SI} {u_class_map.word\[0\].classes\[1\]$_DFF_P_/SE}} {
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "nets with their wires removed: [dict size $rerouted]"
destroy_wires [dict values $rerouted]

global_route -end_incremental -congestion_report_file $run_dir/reports/eco_congestion.rpt

# Detailed route of the nets without wires
# A stop with DRT-1231 at another pin is handled the same way, by the pin names in the route's log.
set route_log $run_dir/reports/eco_route.log
# Each iteration's markers are written as it ends, so that a route stopped before its end leaves them:
# the first run of this stage on the clean route (commit 992d0ea) stopped on DRT-1231 in its third
# iteration and, routed again, stood at about 1,800 markers from its fourth iteration on, with the same
# 1,214 M1 spacing markers in every iteration (607 in the first try's), and was stopped with none
# written.
set route [list detailed_route -output_drc $run_dir/reports/eco_drc.rpt -droute_end_iter 20 \
  -drc_report_iter_step 1 -verbose 1]
while {[catch {tee -file $route_log $route} message]} {
  set log [open $route_log]
  set stops [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$message ne "DRT-1231" || ![llength $stops]} {
    error $message
  }
  set nets [lmap {-> pin_name} $stops {[$block findITerm $pin_name] getNet}]
  puts "routing again without the wires of [join [lmap net $nets {$net getName}] {, }]"
  destroy_wires $nets
}
check_antennas -report_file $run_dir/reports/eco_antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets after the ECO"
}

write_db $run_dir/eco.odb
