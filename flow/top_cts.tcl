# Repair of the top after the tree at SS and FF, with port budgets that follow the tree

set design_input htree.odb
set ::stage_parasitics placement
source flow/top_corners.tcl

# Setup is judged and repaired with scan_en at 0, as sign-off times func. Its own paths into the clock
# gates' SE pins would otherwise miss by the depth of the gated trees, and they are timed at the shift
# period in shift mode. Hold is repaired with scan_en free, so that the shift paths are repaired too.
set_case_analysis 0 [get_ports scan_en]

# Far clock sinks
# A register that the placer puts far from its branch, in the channel between the slice rows, can hang
# straight from a high net of the leaf tree. On run 24, lanes[2]'s feed_context[2] hung 146 um from its
# BUFx16f driver and read 152 ps of clock slew at TT after routing, where the limit is 60 ps; on run 23
# two of u_extract's registers read 90.6 ps. The far sinks of each net get one clock buffer at their
# centre. Two clock gates of run 24 at 65 and 72 um read 55 ps and under 50 ps, and a buffer ahead of a
# gate delays its whole branch, so the limit is set above them.
set far_clock_sink_um 100
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_clock_sink_um * $dbu} {
      dict lappend far_sinks [$net getName] $iterm
    }
  }
}
dict for {net_name iterms} $far_sinks {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer [insert_buffer -buffer_cell [lindex $leaf_buffers 0] -load_pins $pins -buffer_name far_clock_sink \
    -location [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]]
  puts "[get_full_name $buffer] drives [llength $iterms] far sinks of $net_name"
}

estimate_parasitics -placement
stage_summary cts_before_repair

# Repair
# Hold is repaired past zero by a margin, for the gap between the placement estimate and extraction.
repair_design
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold $hold_repair_margin
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

# Detailed placement
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $run_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
stage_summary cts

write_db $run_dir/cts.odb
