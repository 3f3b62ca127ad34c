# ECO on the routed top: hold repair on the extracted parasitics in one mode (MODE), with new cells
# legalized around the locked placement, and a new route of their nets and of the nets at the last
# detailed route's markers (ECO_MARKERS)

set design_input $::env(ECO_INPUT)
source flow/top_corners.tcl
source flow/finish.tcl
set block [ord::get_db_block]

# The flow's stages run the functional SDC alone, so scan shift's own hold misses (the crossings
# between the AXI and core domains, which shift clocks alike) first show here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics from top_route_extract.tcl, which extracts the input database in a session of its own
foreach corner $corners {
  read_spef -corner $corner $run_dir/[file rootname $design_input].spef
}
stage_summary eco_${mode}_before

# Cells before the edits
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# In scan shift the forwarded AXI clock's pin is timed as an output of clk, against the mean arrival
# at the registers, and its path through the clock mux is shorter (run 14: -110.2 ps of hold at SS).
# Repair leaves a clock net alone, so delay cells go on the pin's own net, after the branch to the
# AXI domain's registers, one at a time until the pin holds with margin.
proc port_hold_slack {port} {
  set slack 1e30
  foreach path [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
set port_delay_cell HB4xp67_ASAP7_75t_R
if {$mode eq "shift" && [llength [get_ports -quiet s_axil_aclk]]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  unset_dont_use [get_lib_cells */$port_delay_cell]
  for {set count 0} {$count < 8} {incr count} {
    set slack [port_hold_slack s_axil_aclk]
    puts [format "s_axil_aclk hold slack %.1f ps after %d delay cells" $slack $count]
    if {$slack >= $hold_repair_margin} {
      break
    }
    set net [[[$block findBTerm s_axil_aclk] getNet] getName]
    insert_buffer -net [get_nets $net] -buffer_cell [lindex [get_lib_cells */$port_delay_cell] 0] \
      -buffer_name s_axil_aclk_delay_$count
  }
  set_dont_use [get_lib_cells */$port_delay_cell]
}

# In func, slew and capacitance first, with scan_en free as in the global route's second round, and
# then setup: run 14's detailed route left 691 pins over their electrical limits and -135.6 ps of
# setup at SS that the global route's parasitics had not shown.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
  report_worst_slack -max
}

# Hold repair, with every cell that was there and kept its size kept in place
repair_hold $hold_repair_margin
report_worst_slack -min
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [$inst getPlacementStatus] ne "FIRM" &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
legalize
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "ECO: [dict size $changed_nets] nets of new or resized cells routed again"

# Nets at the last detailed route's markers, whose names the report spells as the database does
set marked 0
set drc [open $run_dir/reports/$::env(ECO_MARKERS)]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $drc]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $changed_nets $name]} {
    dict set changed_nets $name $net
    incr marked
  }
}
close $drc
puts "ECO: $marked more nets at the markers of $::env(ECO_MARKERS) routed again"

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $changed_nets]
check_placement -verbose
global_route -end_incremental -congestion_report_file $run_dir/reports/eco_${mode}_congestion.rpt

# Detailed route of the nets without wires. A net whose pin the router finds no access point for
# (DRT-1231) loses its wires too and the route runs again, as in the slice's ECO.
set route_log $run_dir/reports/eco_${mode}_route.log
# Run 17's detailed route spent 7 to 8 minutes an iteration once under a hundred violations were left,
# so the ECO's route stops after eight.
set route [list detailed_route -output_drc $run_dir/reports/eco_${mode}_drc.rpt -droute_end_iter 8 -verbose 1]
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
check_antennas -report_file $run_dir/reports/eco_${mode}_antenna.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}
write_db $run_dir/$::env(ECO_OUTPUT)
