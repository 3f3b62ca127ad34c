# Clock tree of the slice from its clk pin, then setup and hold repair at SS and FF

set design_input stitch.odb
source flow/corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow times shift paths in the functional SDC by leaving scan_en free, so that they get hold
# repair too. Sign-off holds it at 0 in func and times shift in its own mode.
unset_case_analysis [get_ports scan_en]

# SRAM clock pins
# The tree builder would put the four SRAMs on a macro tree of their own, clocked well ahead of the
# flops that load their pins. They come off the clock here and join the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend srams [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# Tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# SRAMs on the register tree
# Each SRAM gets a buffer of its own at its clock pin, fed from the nearest inner net of the ungated
# register tree, so that the buffer stands in for a leaf buffer and the SRAM is clocked with the flops
# that drive its pins. A leaf under a clock gate would stop the SRAM with that gate's enable, and a
# leaf net itself would have to run up to 60 um to the far channel.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set inner_nets {}
foreach net [$block getNets] {
  set driver ""
  set buffer_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match clkbuf* [[$iterm getInst] getName]]} {
      incr buffer_sinks
    }
  }
  if {$driver ne "" && $buffer_sinks > 0 && [string match clkbuf* [$driver getName]] && [clock_root $net] eq "clk"} {
    lappend inner_nets [list $net $driver]
  }
}
set sram_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set sram_report {}
set index 0
foreach sram $srams {
  lassign $sram inst clock_net
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inner $inner_nets {
    lassign $inner net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no inner net of the register tree for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set sram_clock [odb::dbNet_create $block clknet_sram_$index]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  $clock_pin connect $sram_clock
  lappend sram_report [format "%s from %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement
foreach line $sram_report {
  puts $line
}

# Constraints again
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc sdc/lce_slice_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $run_dir/reports/cts_clock.rpt
report_clock_skew -setup -digits 1 > $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
set out [open $report a]
foreach corner $corners {
  puts $out [format "mean arrival at the registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
foreach line $sram_report {
  puts $out $line
}
close $out
foreach sram_cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  report_checks -path_delay min -to [get_pins -of_objects $sram_cell -filter "direction == input"] \
    -format full_clock_expanded -digits 1 >> $report
}
stage_summary cts_before_repair

# Repair
# Hold is repaired 10 ps past zero, for the gap between the placement estimate and extraction.
set hold_repair_margin 10
repair_design
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 20

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $run_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
stage_summary cts

write_db $run_dir/cts.odb
