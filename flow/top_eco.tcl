# ECO on the routed top: hold repair on the extracted parasitics in one mode (MODE), with new cells
# legalized around the locked placement, and a new route of their nets and of the nets at the last
# detailed route's markers (ECO_MARKERS). Its reports are named after ECO_NAME (eco_MODE unless set).
#
# In func, a session with SS loaded repairs slew, setup and hold; a second one with SS loaded does the
# same on the first's routed extraction, where the nets that the first changed are no longer an
# estimate; and a last one with FF alone repairs only hold: with both corners loaded the timer mixes
# them on clk_axi's source latency (see top_route_gate.tcl), and the SS session left func hold 10.7 ps
# short at FF (run 18, 17 endpoints).

set design_input $::env(ECO_INPUT)
# A func session with one corner loaded times hold between clk_axi and the forwarded s_axil_aclk at the
# AXI4-Lite ports, which the flow's other stages leave out (see top_corners.tcl): run 22's sign-off
# read -23.6 ps of output hold at SS and -9.8 ps at FF there, after the shift ECO's delay cells on
# s_axil_aclk's pin, and no stage had repaired it.
set ::time_axi_port_hold [expr {$::env(MODE) eq "func" && [info exists ::env(CORNERS)] &&
  [llength $::env(CORNERS)] == 1}]
# The SDC's port budgets take the mean clock arrival when it is read, so the extracted parasitics are
# read first: read after it, they left the budgets on run 22's ECOs about 19 ps off the extraction's
# mean, and the shift ECO saw +27.9 ps of hold at s_axil_bready where sign-off read -8.1 ps.
set ::stage_spef $::env(RUN_DIR)/[file rootname $design_input].spef
source flow/top_corners.tcl
source flow/finish.tcl
source flow/eco_route.tcl
# The flow's hold exceptions between clk and clk_axi answer the corners mixed on clk_axi's source
# latency, which a session with one corner loaded does not have, so the func sessions lift them and
# time those crossings as sign-off does. The exception from clk to clk_axi takes in paths from ports
# timed against clk as well: a sign-off run of run 25's trial read -40.0 ps of hold at SS from
# scan_in[10] into the AXI chain's first flop, and up to -19.2 ps on 25 crossings from u_ctrl's
# response_data into s_axil_rdata, which no stage had repaired.
if {$::time_axi_port_hold} {
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk_axi]
  unset_path_exceptions -hold -from [get_clocks {clk_axi s_axil_aclk}] -to [get_clocks clk]
}
set block [ord::get_db_block]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco_$mode"}]
set hold_only [expr {$mode eq "func" && "SS" ni $corners}]

# The flow's stages run the functional SDC alone, so scan shift's own hold misses (the crossings
# between the AXI and core domains, which shift clocks alike) first show here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics from top_route_extract.tcl, which extracts the input database in a session of its own,
# are read by top_corners.tcl ahead of the SDC (see stage_spef below).
stage_summary ${eco_name}_before

# Cells, their places and each net's pins before the edits
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Nets made or changed since PINS and MASTERS were taken: new nets, and nets with other pins or with a
# new or resized cell, or a moved one where LOCATIONS is given
proc changed_nets_since {pins masters {locations {}}} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName] ||
          ([dict size $locations] && [dict get $locations $inst_name] ne [$inst getLocation])} {
        dict set changed $name $net
        break
      }
    }
  }
  return $changed
}
set masters_before [dict create]
set locations_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The incremental global route follows the edits and routes the nets that they make or change. The
# setup repair runs without it, because with it active every setup repair on run 17's extracted route
# stopped on GRT-0703 (no route segment at a moved pin) after about 150 iterations.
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

# In test mode the clock mux passes clk from the divider's branch, which the tree takes early by the
# divider's clock-to-output delay so that clk_axi is balanced in func. In scan shift the AXI domain's
# registers are therefore early against lce_ctrl's core-side registers. On run 17 at SS they were
# clocked at 298 ps against 487 ps at u_ctrl.busy, and the five hold buffers on that cone left
# u_ctrl.busy 19.8 ps short of setup in func. Delay cells go on the mux's test input alone, which func
# does not use, until the two groups' mean arrivals at SS meet.
proc test_leg_early {} {
  set block [ord::get_db_block]
  set sums {axi 0.0 ctrl_core 0.0}
  set counts {axi 0 ctrl_core 0}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set source [clock_source $inst]
      if {$source ne "" && [$source getName] eq "u_clock_reset.u_clock_mux.u_mux"} {
        set group axi
      } elseif {[string match u_ctrl.* [$inst getName]] && $source eq ""} {
        set group ctrl_core
      } else {
        continue
      }
      dict set sums $group [expr {[dict get $sums $group] + [sta::time_sta_ui [dict get $by_corner SS]]}]
      dict incr counts $group
    }
  }
  if {![dict get $counts axi] || ![dict get $counts ctrl_core]} {
    error "no AXI or no lce_ctrl core-side registers found for the test clock leg"
  }
  return [expr {[dict get $sums ctrl_core] / [dict get $counts ctrl_core] - \
    [dict get $sums axi] / [dict get $counts axi]}]
}
if {$mode eq "shift"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
}
if {$mode eq "shift" && "SS" in $corners} {
  set mux_pin [[$block findInst u_clock_reset.u_clock_mux.u_mux] findITerm A1]
  unset_dont_use [get_lib_cells */$port_delay_cell]
  set count 0
  # HB4 cells (about 120 ps at SS) while the leg is 110 ps or more early, then BUFx2 cells (about 25 ps)
  foreach {cell floor} [list $port_delay_cell 110.0 BUFx2_ASAP7_75t_R 12.5] {
    while {$count < 12} {
      set early [test_leg_early]
      puts [format "test clock leg early by %.1f ps after %d delay cells" $early $count]
      if {$early < $floor} {
        break
      }
      insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [[$mux_pin getNet] getName]]] \
        -load_pins [get_pins u_clock_reset.u_clock_mux.u_mux/A1] \
        -buffer_cell [lindex [get_lib_cells */$cell] 0] -buffer_name test_clock_leg_delay_$count
      incr count
    }
  }
  set_dont_use [get_lib_cells */$port_delay_cell]
}

# The pin's delay also delays s_axil_aclk in func, where s_axil_rdata and the other outputs hold
# against it. On run 18 one HB4 cell (180 ps at SS, with 246 ps of slew at the pin) took the shift
# hold from -50.0 ps to +36.0 ps, and func's output hold on s_axil_rdata to -43.3 ps at SS, where
# without it the pin stood 137 ps inside that check, so a delay of 50 to 137 ps meets both. BUFx2
# cells of about 25 ps each stop within one step of the margin.
if {$mode eq "shift" && [llength [get_ports -quiet s_axil_aclk]]} {
  for {set count 0} {$count < 8} {incr count} {
    set slack [port_hold_slack s_axil_aclk]
    puts [format "s_axil_aclk hold slack %.1f ps after %d delay cells" $slack $count]
    if {$slack >= $hold_repair_margin} {
      break
    }
    set net [[[$block findBTerm s_axil_aclk] getNet] getName]
    insert_buffer -net [get_nets $net] -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] \
      -buffer_name s_axil_aclk_delay_$count
  }
}

# In func, slew and capacitance are repaired first, with scan_en free as in the global route's second
# round, and then setup. Run 14's detailed route left 691 pins over their electrical limits and
# -135.6 ps of setup at SS that the global route's parasitics had not shown.
#
# Run 17's setup repair, with both corners loaded and the incremental global route active, made no
# progress in 51 minutes. On its database with SS alone and without the incremental route, sizing, pin
# swaps and buffer removal took the worst slack from -96.5 to -35.4 ps in 150 iterations and no
# further in 2,000 (94 s). The flow's full sequence, with new buffers and clones, reached -49.0 ps in
# 400. These moves make no new net, so the global route knows every net that they change, and each is
# handed to it afterwards.
# Loads at the far end of a long net
# repair_design judges a net by the slew at its driver, so loads at the far end of a long wire can stay
# over the limit: run 22's sign-off read up to 0.351 ns at FF on 20 of the 56 loads of one BUFx16f net
# that runs 43 um down the spine (net5084), and up to 0.332 ns at SS on 16. On each net with loads
# still over the limit, those loads get one buffer of their own at their centre, so that the long wire
# carries one pin's load to them.
proc repair_far_loads {} {
  global run_dir eco_name
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  report_check_types -max_slew -violators -digits 3 > $run_dir/reports/${eco_name}_far_loads.rpt
  set report [open $run_dir/reports/${eco_name}_far_loads.rpt]
  set violators [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [read $report]]
  close $report
  set loads [dict create]
  foreach {-> pin_name} $violators {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set count [llength $pins]
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pins -buffer_name far_load \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]]
    puts "[get_full_name $buffer] drives $count loads of $net over the slew limit"
  }
}

set eco_setup_iterations 1000
# The nets that repair_design makes or changes carry the placement's estimate here, which is short of
# their route: on run 22 its slew buffers on the read path from u_line_buffer.u_bank0 to lane 3's feeder
# read +20.4 ps after this repair and -25.7 ps on the stage's own extraction (-28.4 ps at sign-off).
# The repair therefore aims 30 ps above the flow's margin.
set eco_setup_margin [expr {$setup_repair_margin + 30}]
if {$mode eq "func" && !$hold_only} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  repair_far_loads
  set_case_analysis 0 [get_ports scan_en]
  global_route -end_incremental

  # Parasitics of the repaired nets
  # The nets that repair_design made or changed carried the placement's estimate on run 23, and the
  # setup repair saw wire12555's path (63 loads, 56.7 fF) about 75 ps short of its route, which read
  # -118.0 ps on the stage's own extraction. They take the global route's estimate instead, and every
  # other net keeps its extraction. The placement estimate stays the source for what the setup repair
  # changes next.
  set repaired_nets [dict keys [changed_nets_since $pins_before $masters_before]]
  estimate_parasitics -global_routing -spef_file $run_dir/${eco_name}_estimate.spef
  estimate_parasitics -placement
  foreach corner $corners {
    set estimate $run_dir/${eco_name}_estimate_$corner.spef
    if {![file exists $estimate]} {
      set estimate $run_dir/${eco_name}_estimate.spef
    }
    set estimated [merge_spef $::stage_spef $estimate $run_dir/${eco_name}_$corner.spef $repaired_nets]
    read_spef -corner $corner $run_dir/${eco_name}_$corner.spef
  }
  puts "ECO: [llength $estimated] of [llength $repaired_nets] repaired nets on the global route's parasitics"
  report_worst_slack -max

  set setup_pins_before [dict create]
  set setup_masters_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set setup_pins_before [$net getName] [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    dict set setup_masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # The hold buffers serve scan shift and FF too, which this session does not time, and the setup
  # repair's buffer removal and sizing could take back what the shift ECO put in. Run 18's sign-off
  # read -25.2 ps of shift hold at SS (s_axil_wdata into u_ctrl.access_data) after this stage; whether
  # this stage caused it was not traced.
  set hold_cells [get_cells -quiet hold*]
  puts "ECO: [llength $hold_cells] hold buffers kept as they are during the setup repair"
  if {[llength $hold_cells]} {
    set_dont_touch $hold_cells
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -sequence unbuffer,sizeup,swap,vt_swap -max_iterations $eco_setup_iterations
  if {[llength $hold_cells]} {
    unset_dont_touch $hold_cells
  }
  report_worst_slack -max
  global_route -start_incremental
  set touched 0
  foreach net [dict values [changed_nets_since $setup_pins_before $setup_masters_before]] {
    # A net kept from repair (m_axis_tready's, see top_corners.tcl) refuses the reconnection while it
    # is marked (ODB-0372 on run 23, where a cell on it was resized), so the mark is lifted meanwhile.
    if {[llength [$net getITerms]]} {
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch $kept
      incr touched
    }
  }
  puts "ECO: $touched nets that the setup repair changed handed to the global route"
}

# Hold repair, with every cell that was there and kept its size kept in place. The FF session first
# buffers the far loads that it finds over the slew limit.
if {$hold_only} {
  repair_far_loads
}

# The scan shift session repairs with buffers alone. On run 24 an HB4 cell took 45 ps at FF and 136 ps
# at SS, three times as long, where buffers and gates take about twice as long, and this session can't
# see func setup. It answered shift hold at FF on m_axis_tready's cone, where the north strip's
# registers are clocked 82 ps after the mean arrival that the input's budget takes, with three HB4
# cells, 338 ps at SS, and func setup there then missed by 123.6 ps. The func session with FF alone
# repairs with buffers alone too, since it can't see setup at SS either: on run 25 with the second SS
# session, its HB4 cell on m_axis_tready's cone (111.5 ps at SS) took setup at SS from +10.8 ps to
# -60.3 ps on the record output's data registers (-4,371.9 ps in all), for a hold miss of 5 ps at FF.
if {$mode eq "shift" || $hold_only} {
  repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
} else {
  repair_hold $hold_repair_margin
}
report_worst_slack -min
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [$inst getPlacementStatus] ne "FIRM" &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Changed nets, which are new nets and nets with new, resized or moved cells, swapped pins or a
# removed buffer
set changed_nets [changed_nets_since $pins_before $masters_before $locations_before]
puts "ECO: [dict size $changed_nets] nets of new, resized or moved cells routed again"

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
# Nets on which an earlier run of this stage stopped with DRT-1231 (see eco_route.tcl)
set changed_nets [dict merge $changed_nets [eco_access_nets $block $eco_name]]
destroy_wires [dict values $changed_nets]
check_placement -verbose

global_route -end_incremental -congestion_report_file $run_dir/reports/${eco_name}_congestion.rpt
set unguided 0
foreach net [dict values $changed_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided changed nets have no global route after the incremental global route"
}

# Detailed route of the nets without wires; a stop with DRT-1231 is answered as eco_route.tcl says.
# Run 17's detailed route spent 7 to 8 minutes an iteration once under a hundred violations were left,
# so the ECO's route stops after eight.
eco_detailed_route $block $eco_name -output_drc $run_dir/reports/${eco_name}_drc.rpt -droute_end_iter 8 -verbose 1
check_antennas -report_file $run_dir/reports/${eco_name}_antenna.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}
write_db $run_dir/$::env(ECO_OUTPUT)
