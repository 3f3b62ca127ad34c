# Fill, final database, parasitics, netlist and GDS of the slice after its third ECO, or after the
# stage that FINISH_INPUT names (make's SLICE_FINISH_FROM)

set design_input $::env(FINISH_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

source flow/finish.tcl
fill_rows
write_final
extract_final

set report $run_dir/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
# Clock arrival at the registers (SRAMs apart), for skew and insertion delay
set arrivals {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {corner time} $by_corner {
    dict lappend arrivals $corner [sta::time_sta_ui $time]
  }
}
set out [open $report a]
dict for {corner times} $arrivals {
  set times [lsort -real $times]
  puts $out [format "clock arrival at %d registers, %s: min %.1f mean %.1f max %.1f spread %.1f ps" \
    [llength $times] $corner [lindex $times 0] [mean_clock_arrival clk $corner] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
close $out
stage_summary final

stream_gds {} {}
