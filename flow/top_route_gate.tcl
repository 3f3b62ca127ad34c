# Timing gate of the top's detailed route, for the one corner that CORNERS names
#
# With SS and FF loaded in one session, the timer takes clk_axi's source latency and the ports'
# reference arrival for the mode, not for the corner, so the AXI domain's port paths mix the corners.
# On run 17's tree, scan_in[10] into u_ctrl.s_axil_rdata[5]'s SI read -155.4 ps of hold at FF with
# both loaded and +53.4 ps with FF alone. Sign-off times each corner in a session of its own, and so
# does this gate.

set design_input grt_repair.odb
source flow/top_corners.tcl
if {[llength $corners] != 1} {
  error "the route gate times one corner, not $corners"
}

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set corner [lindex $corners 0]
set scene [sta::find_scene $corner]
set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
report_checks -path_delay min_max -group_path_count 5 -digits 1 -format end
puts [format "route gate at %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
  error [format "global route misses timing at %s (setup %.1f ps, hold %.1f ps): repair before routing" \
    $corner $setup $hold]
}
