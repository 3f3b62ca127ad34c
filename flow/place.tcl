# Global and detailed placement with design and setup repair, at SS with the functional SDC

set design_input scan.odb
source flow/setup.tcl

# The flow runs with scan_en free, where sign-off's functional mode holds it at 0. Otherwise its net,
# which reaches every flop, is taken as a constant and never buffered, and shift paths get no repair.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Port buffers, so that the budgets see one defined driver and load at each pin
buffer_ports -inputs -outputs

# Global placement
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100

# Detailed placement
# Legalization moves cells off their repaired places, so setup is repaired once more on the legal
# placement and the few cells that this adds are legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $run_dir/place.odb
