# Second ECO on the routed slice: the first ECO's clock buffers one tree level higher, hold, slew, and
# the read data nets at any short that the first ECO's route left at an SRAM's pin column
set design_input eco.odb
set ::clock_tree_built 1
set ::env(CORNERS) {SS TT FF}
source flow/corners.tcl
source flow/eco_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics from the extraction session
# The SDC takes the mean clock arrival for the port budgets when it is read, so it is read again once
# the parasitics are in. Shift paths stay timed, as in the first ECO.
foreach corner $corners {
  read_spef -corner $corner $run_dir/eco.spef
}
read_sdc sdc/lce_slice_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $run_dir/reports/eco2_before.rpt
stage_summary eco2_before

remove_fillers

# M5 blockages along SRAM pin columns
# On an earlier layout the first ECO's route reached bank 1's rd_out[29] from M5 over the SRAM and
# dropped onto the SRAM's M4 VSS stripe, since the M3 and M4 tracks at the foot of the pin column were
# full. Each read data pin whose net the first ECO's route left at a marker gets an M5 blockage over the
# first 1.3 um of its SRAM's pin column, which on that layout no other wire used, so that the blockage
# cost nothing while this stage routed. It is taken out before the database is written. A route
# without such a marker adds no blockage.
set marked_pins {}
set drc [open $run_dir/reports/eco_drc.rpt]
set eco_markers [regexp -all -inline {net:(\S+)} [read $drc]]
close $drc
foreach {-> name} $eco_markers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match rd_out* [[$iterm getMTerm] getName]]} {
      dict set marked_pins [$iterm getName] $iterm
    }
  }
}
set blockages {}
set m5 [[ord::get_db_tech] findLayer M5]
foreach iterm [dict values $marked_pins] {
  set sram_box [[$iterm getInst] getBBox]
  if {[[$iterm getBBox] xCenter] < [$sram_box xCenter]} {
    set x0 [$sram_box xMin]
    set x1 [expr {[$sram_box xMin] + round(1.3 * $dbu)}]
  } else {
    set x0 [expr {[$sram_box xMax] - round(1.3 * $dbu)}]
    set x1 [$sram_box xMax]
  }
  lappend blockages [odb::dbObstruction_create $block $m5 $x0 [$sram_box yMin] $x1 [$sram_box yMax]]
  puts "M5 blockage along the pin column of [[$iterm getInst] getName] for [[$iterm getMTerm] getName]"
}

# Placement and pins before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pin_names {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [pin_names $net]
}

# insert_buffer and the repairs legalize at once and need the detailed placement grid, which a
# detailed placement with every cell LOCKED builds without moving anything.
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

# Nets that the edits create are estimated from the placement until the global route has them.
est::set_parasitics_src placement
global_route -start_incremental

# Registers behind the first ECO's clock buffers
# Each clkbuf_eco buffer drives registers on the far side of an SRAM from their leaf buffer, so they
# have one buffer level more than the rest of their tree and a BUFx4 behind about 100 um of wire round
# the SRAM's end. On an earlier layout two of them clocked u_cfg's access_data registers, which take
# cfg_wdata from the ports, 66 ps later than the mean at SS against the 47 ps allowed. Each now hangs
# from its leaf's own input as a BUFx12, like the leaves, and a leaf left without load is removed.
set eco_clock_buffers [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clkbuf_eco_* [$inst getName]]} continue
  $inst getName
}]]
foreach name $eco_clock_buffers {
  set leaf_net [get_nets -of_objects [get_pins $name/A]]
  set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
  set root_net [get_nets -of_objects [get_pins [get_full_name $leaf]/A]]
  disconnect_pin $leaf_net [get_pins $name/A]
  connect_pin $root_net [get_pins $name/A]
  replace_cell [get_cells $name] BUFx12_ASAP7_75t_L
  if {[llength [get_pins -of_objects $leaf_net -filter "direction == input"]] == 0} {
    puts "[get_full_name $leaf] has no load left and is removed"
    disconnect_pin $root_net [get_pins [get_full_name $leaf]/A]
    delete_instance $leaf
    delete_net $leaf_net
  }
  puts "$name now hangs from [get_full_name $root_net]"
}

# Slew repair
repair_design -slew_margin 10 -cap_margin 10

# Loads across an SRAM
# repair_design judges a net by the slew at its driver, so a load at the end of a long wire round an
# SRAM can stay over the limit: the first ECO left seven such pins, all east of bank 0 with their
# drivers west of it. Each load still over the limit gets a buffer of its own beside the driver, which
# then drives the long wire alone.
report_check_types -max_slew -violators -digits 1 > $run_dir/reports/eco2_slew.rpt
set report [open $run_dir/reports/eco2_slew.rpt]
set far_loads [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [read $report]]
close $report
foreach {-> pin_name} $far_loads {
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name slew_eco \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]]
  puts "[get_full_name $buffer] drives $pin_name from [get_full_name $driver]"
}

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
global_route -end_incremental

# Parasitics of the changed nets
# A placement estimate draws a net that crosses an SRAM straight over it, where no horizontal layer
# passes, at half its routed length. The global route's estimate goes round the SRAM's end, so the nets
# that it routed again take theirs from it, and every other net keeps its extracted parasitics
# (merge_spef in eco_route.tcl).
estimate_parasitics -global_routing -spef_file $run_dir/eco2_estimate.spef
foreach corner $corners {
  set estimated [merge_spef $run_dir/eco.spef $run_dir/eco2_estimate_$corner.spef $run_dir/eco2_$corner.spef]
  read_spef -corner $corner $run_dir/eco2_$corner.spef
}
puts "nets with the global route's parasitics: [join $estimated {, }]"


stage_summary eco2_repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $run_dir/reports/eco2_repaired.rpt

# Clock arrival of the re-hung registers
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set out [open $run_dir/reports/eco2_clock.rpt w]
foreach corner $corners {
  foreach name $eco_clock_buffers {
    set latest 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
      set latest [expr {max($latest, [sta::time_sta_ui [dict get $arrivals $pin $corner]])}]
    }
    puts $out [format "%s %s: latest register %.1f ps, mean of all registers %.1f ps" $corner $name \
      $latest [mean_clock_arrival clk $corner]]
  }
}
close $out

est::set_parasitics_src placement
global_route -start_incremental

# Hold repair at every corner
# The first ECO repaired to 5 ps with no parasitics on its new clock nets and missed by 8 ps at
# sign-off. Here the clock nets carry the global route's estimate and new data nets the placement's.
proc worst_slack {side} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
if {[worst_slack min] < 8} {
  repair_timing -hold -hold_margin 8 -max_buffer_percent 20
  legalize_changes
  stage_summary eco2_hold
}
if {[worst_slack max] < 0} {
  error [format "setup misses by %.1f ps after the ECO's edits" [worst_slack max]]
}
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $run_dir/reports/eco2_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $run_dir/reports/eco2_timing.rpt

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
      [dict get $net_pins $name] ne [pin_names $net]} {
    dict set rerouted $name $net
  }
}

# Nets at the first ECO's markers, and the read data nets beside a short at an SRAM
# The read data nets whose pins lie within 2.5 um of a marked pin lose their wires too, so that the
# router can share out the tracks at the foot of the pin column again.
foreach {-> name} $eco_markers {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set rerouted $name $net
  }
}
foreach marked [dict values $marked_pins] {
  set short_y [[$marked getBBox] yCenter]
  foreach iterm [[$marked getInst] getITerms] {
    set net [$iterm getNet]
    if {[string match rd_out* [[$iterm getMTerm] getName]] && $net ne "NULL" &&
        abs([[$iterm getBBox] yCenter] - $short_y) <= 2.5 * $dbu} {
      dict set rerouted [$net getName] $net
    }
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
# Nets on which an earlier run of this stage stopped with DRT-1231 (see eco_route.tcl)
set rerouted [dict merge $rerouted [eco_access_nets $block eco2]]
puts "nets with their wires removed: [dict size $rerouted]"
destroy_wires [dict values $rerouted]

global_route -end_incremental -congestion_report_file $run_dir/reports/eco2_congestion.rpt

# Detailed route of the nets without wires
# The first ECO's route stood at 3 violations from its sixth iteration on, so ten are enough.
eco_detailed_route $block eco2 -output_drc $run_dir/reports/eco2_drc.rpt -droute_end_iter 10 -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $run_dir/reports/eco2_antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets after the second ECO"
}

write_db $run_dir/eco2.odb
