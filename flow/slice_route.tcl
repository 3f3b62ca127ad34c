# Global routing of the slice on M2 to M5, with repair at SS and FF on its parasitics

set design_input cts.odb
set ::clock_tree_built 1
source flow/corners.tcl

unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# At the placement's 0.25 the hold buffers at the SRAM pins overflowed the north mouth of the channel
# between banks 0 and 1 by 12 tracks on M3 to M5, with 32% of all tracks used.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.20

# Global route
# global_route stops on overflow, which is the signal to read the congestion report and change the
# floorplan or the density rather than to route on.
pin_access
global_route -congestion_report_file $run_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary grt_before_repair

# Repair with global route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
set report $run_dir/reports/grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
stage_summary grt
write_db $run_dir/grt.odb
