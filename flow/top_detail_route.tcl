# Detailed routing of the top, only from a global route that meets timing within a few picoseconds
# at each corner, which top_route_gate.tcl checks first

set design_input grt_repair.odb
source flow/top_corners.tcl

# A run may stop the route after fewer iterations than the settings give (make TOP_ROUTE_ITERATIONS=N).
# On run 14 at 8 threads the violations fell from 44,456 after the first iteration to 10,433 after the
# eighth, by about 4% an iteration, about 9 minutes each, so that the full 64 would take most of a day.
# A shorter route still gives a database, GDS and a sign-off run with its violations listed. The
# markers are written every second iteration, so that their places can be read during the run.
if {[info exists ::env(TOP_ROUTE_ITERATIONS)] && $::env(TOP_ROUTE_ITERATIONS) ne ""} {
  set detail_route_iterations $::env(TOP_ROUTE_ITERATIONS)
}
puts "detailed route iterations: $detail_route_iterations"
detailed_route -output_drc $run_dir/reports/route_drc.rpt -droute_end_iter $detail_route_iterations \
  -drc_report_iter_step 2 -verbose 1
check_antennas -report_file $run_dir/reports/antenna.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
write_db $run_dir/route.odb
