# Further rounds of repair on the top's global route, each in a session of its own

# The global route stage repairs once on its parasitics. On run 13 that round left setup at -235.0 ps
# at SS and hold at -4.5 ps at FF, with 820 pins over the slew limit (up to 977 ps), on the nets that
# its legalization and new global route had lengthened. The same repair run again in the same session
# (run 14) read -96.8 ps at SS and -14.3 ps of hold at FF, with 713 pins over the slew limit; run in a
# new session on the first round's database, it read -2.8 ps at SS and +4.0 ps at FF. The second round
# therefore reads the first round's database.
#
# Both rounds left 646 pins over the 320 ps slew limit at SS, 617 of them the SE pins of the scan enable
# tree's buffers (up to 481 ps), since every repair_design ran with scan_en held at 0, where the
# resizer leaves a constant net alone. Here repair_design runs with scan_en free, and aims a tenth
# inside the limits, as the slice's global route does, so this round runs whatever the timing.

# The stage runs this script four times, each time in a new session on the last one's database. On
# run 17 the first round's setup repair went from -50.3 ps to -100.8 ps at SS on u_ctrl's response
# data, whose nets its own buffers and the incremental global route had lengthened past the slew
# limit, and with the tree balanced again two rounds left -24.7 ps.
set design_input $::env(REPAIR_INPUT)
set round [file rootname $::env(REPAIR_OUTPUT)]
set ::stage_parasitics global_routing
source flow/top_corners.tcl

# Run 17's extracted route, after its scan shift ECO, read the endpoints that this stage had left
# within 150 ps of failing at SS a median 7.7 ps ahead of this stage's figure, but a tenth of them
# 37 ps or more behind it and a twentieth 68 ps or more: launch clocks up to 35 ps later, long nets
# of the result arbiter slower, and the scan shift ECO's hold buffers on u_ctrl.busy's cone. These
# rounds therefore aim 50 ps inside setup, where the other stages aim 20 ps.
set setup_repair_margin 50

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

proc worst_slack {side} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]])}]
  }
  return $worst
}

# The last session loads FF alone and repairs hold only. The ports' budgets take the register
# nearest the mean clock arrival at every loaded corner, so with SS and FF loaded the reference sits
# off the FF mean: on run 25 the inputs' reference read 281.0 ps at FF where FF alone gives 231.6 ps,
# and m_axis_tready into u_record_out.m_axis_tvalid, +29.9 ps with both corners, missed hold by 19.5
# ps with FF alone, as the route gate and sign-off time it. Setup at SS, which this session can't
# see, is read again by the route gate.
if {$corners eq "FF"} {
  set_case_analysis 0 [get_ports scan_en]
  stage_summary ${round}_before
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  repair_hold $route_hold_margin
  report_worst_slack -min
  legalize
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $run_dir/reports/${round}_congestion.rpt
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $run_dir/reports/${round}_timing.rpt
  stage_summary $round
  write_db $run_dir/$::env(REPAIR_OUTPUT)
  exit
}

# Setup with scan_en at 0 and hold with it free, as in the global route stage
set hold_worst [worst_slack min]
set_case_analysis 0 [get_ports scan_en]
stage_summary ${round}_before
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
# On run 26, on the finished slice's views, the third round's repair_design stopped with RSZ-0074:
# the global route of net5192, which an earlier round's slew buffer drives, reached 54 of its 55
# pins. A round whose slew repair stops so says so and goes on to its timing repair; the func ECO
# repairs slew again on the routed extraction.
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  puts "$round: repair_design stopped, and the round goes on without it: $message"
}
# Hold repair legalizes its buffers with the default reach, which fails on the slew repair's buffers
# over a slice (run 16), so those are legalized first.
legalize
# Legalization moves cells next to the new buffers, and their nets' global routes no longer reach the
# moved pins. The timing repair's undo restores a net's route from the guides that it then has: on run
# 26 that missed 18 nets' moved pins (GRT-0304), and the repair then stopped with RSZ-0074 on a net
# whose route reached 49 of its 50 pins. The incremental route is therefore closed here, which routes
# the moved cells' nets again, and opened again for the timing repair.
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
if {[worst_slack max] < $setup_repair_margin || $hold_worst < 0} {
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_hold $route_hold_margin
  report_worst_slack -min
  set_case_analysis 0 [get_ports scan_en]
}
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $run_dir/reports/${round}_congestion.rpt
estimate_parasitics -global_routing

set report $run_dir/reports/${round}_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
stage_summary $round
write_db $run_dir/$::env(REPAIR_OUTPUT)
