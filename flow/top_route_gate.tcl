# Timing gate of the top's detailed route, for the one corner that CORNERS names
#
# With SS and FF loaded in one session, the timer takes clk_axi's source latency and the ports'
# reference arrival for the mode, not for the corner, so the AXI domain's port paths mix the corners.
# On run 17's tree, scan_in[10] into u_ctrl.s_axil_rdata[5]'s SI read -155.4 ps of hold at FF with
# both loaded and +53.4 ps with FF alone. Sign-off times each corner in a session of its own, and so
# does this gate.

set design_input grt_repair.odb
set ::stage_parasitics global_routing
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

# Endpoints that a run excuses from the gate (ROUTE_GATE_EXCUSED, from the make call), each with its
# reason in the run's record. Their slack is printed, and the gate takes the worst of the others.
set excused [expr {[info exists ::env(ROUTE_GATE_EXCUSED)] ? $::env(ROUTE_GATE_EXCUSED) : {}}]
if {[llength $excused]} {
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {$endpoint in $excused} {
        puts [format "route gate at %s: %s excused at %.1f ps (%s)" $corner $endpoint $slack \
          [expr {$side eq "max" ? "setup" : "hold"}]]
      } elseif {$worst eq ""} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "route gate: no endpoint left to time once $excused are excused"
    }
    set [expr {$side eq "max" ? "setup" : "hold"}] $worst
  }
}
puts [format "route gate at %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
  error [format "global route misses timing at %s (setup %.1f ps, hold %.1f ps): repair before routing" \
    $corner $setup $hold]
}
