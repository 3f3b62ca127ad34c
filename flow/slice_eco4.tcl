# Fourth ECO on the routed slice: loads that the extraction still finds near the slew limit
#
# The slice finished from the third ECO passed every sign-off check but one pin's slew: at SS,
# u_cfg.access_data[3]'s D pin read 0.3228 ns against 0.32 ns. Its driver, a BUFx2 beside the class
# map's registers, also reaches that one register across bank 0, 46 um away. The second ECO buffered
# such loads on its own estimate of the re-routed nets; this stage does the same on the extraction of
# the third ECO's database, whose slews matched sign-off's to the picosecond: each load over 99% of the
# limit at any corner gets a BUFx4 beside its driver, which then drives the long wire alone. At 95%,
# 25 loads would have taken a buffer each, ten of them on one net, for a miss on one pin. Only new
# cells move; their nets are routed again.

set design_input eco3.odb
set ::clock_tree_built 1
set ::env(CORNERS) {SS TT FF}
source flow/corners.tcl
source flow/eco_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics from the extraction session; the SDC is read again once they are in, since it takes the
# mean clock arrival for the port budgets when it is read. Shift paths stay timed, as in the other ECOs.
foreach corner $corners {
  read_spef -corner $corner $run_dir/eco3.spef
}
read_sdc sdc/lce_slice_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
stage_summary eco4_before

remove_fillers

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

# insert_buffer legalizes at once and needs the detailed placement grid, which a detailed placement
# with every cell LOCKED builds without moving anything.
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
est::set_parasitics_src placement
global_route -start_incremental

# Loads over 99% of the limit (the kit's 320 ps)
set_max_transition 316.8 [current_design]
report_check_types -max_slew -violators -digits 1 > $run_dir/reports/eco4_slew.rpt
set report [open $run_dir/reports/eco4_slew.rpt]
set near [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [read $report]]
close $report
set buffered 0
foreach {-> pin_name} $near {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name slew_eco4 \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]]
  puts "[get_full_name $buffer] drives $pin_name from [get_full_name $driver]"
  incr buffered
}
if {!$buffered} {
  error "no load is over 99% of the slew limit: this stage has nothing to do"
}
foreach corner $corners {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  if {$setup < 0} {
    error [format "setup misses by %.1f ps at %s after the buffers" $setup $corner]
  }
}

# Only new cells move: the rest stay LOCKED while they are legalized.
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
stage_summary eco4_repaired

# Nets whose pins changed or moved, and nets on which an earlier run of this stage stopped with
# DRT-1231 (see eco_route.tcl), lose their wires.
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
set rerouted [dict merge $rerouted [eco_access_nets $block eco4]]
puts "nets with their wires removed: [join [dict keys $rerouted] {, }]"
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $run_dir/reports/eco4_congestion.rpt

eco_detailed_route $block eco4 -output_drc $run_dir/reports/eco4_drc.rpt -droute_end_iter 10 -verbose 1
check_antennas -report_file $run_dir/reports/eco4_antenna.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets after the fourth ECO"
}
set drc [open $run_dir/reports/eco4_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "route violations after the fourth ECO: $markers"

write_db $run_dir/eco4.odb
