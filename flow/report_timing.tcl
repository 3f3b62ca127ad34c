# Timing of the placed database at SS, with 5% OCV, uncertainty, scan flops and clock gates in

set design_input place.odb
source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

set report $run_dir/reports/place_timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

set summary $run_dir/reports/place_summary_$mode.rpt
set out [open $summary w]
puts $out "mode $mode"
puts $out "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $out "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $out "cell_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
close $out
puts [read [open $summary]]
