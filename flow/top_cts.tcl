# Repair of the top after the tree at SS and FF, with port budgets that follow the tree

set design_input htree.odb
source flow/top_corners.tcl

# Setup is judged and repaired with scan_en at 0, as sign-off times func. Its own paths into the clock
# gates' SE pins would otherwise miss by the depth of the gated trees, and they are timed at the shift
# period in shift mode. Hold is repaired with scan_en free, so that the shift paths are repaired too.
set_case_analysis 0 [get_ports scan_en]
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
