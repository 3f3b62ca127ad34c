# Global routing of the top on M2 to M7, with repair at SS and FF on its parasitics

set design_input cts.odb
set ::stage_parasitics placement
source flow/top_corners.tcl

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# global_route stops on overflow, which is the signal to read the congestion report and change the
# floorplan or the density rather than to route on.
pin_access
global_route -congestion_report_file $run_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
stage_summary grt_before_repair

# Repair with global route parasitics
# Setup with scan_en at 0 and hold with it free, as after the tree
global_route -start_incremental
repair_design
# Hold repair legalizes its buffers with the default reach, which fails on the slew repair's buffers
# over a slice (run 16), so those are legalized first.
legalize
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold $route_hold_margin
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
set report $run_dir/reports/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
stage_summary grt
write_db $run_dir/grt.odb
