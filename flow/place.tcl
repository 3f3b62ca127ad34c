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

# Cells that the floorplan fixed (FIRM) have anchored global placement. They are freed now, so that
# legalization can make room for them when repair resizes them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Legalization with the default reach, and a wider one for the few cells that repair leaves where no
# row is near (over a slice, 60 um from the spine)
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "Legalization with the default reach failed: $message"
    detailed_placement -max_displacement {150 100}
  }
}

# Repair
# repair_design puts repeaters along each long net's route, some of them over slices and SRAMs. An
# incremental global placement moves them onto rows before timing repair and legalization.
repair_design
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100

# Detailed placement
# Legalization moves cells off their repaired places, so slew, load and setup are repaired once more on
# the legal placement, without new repeaters, and the resized cells are legalized again.
legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -skip_buffering
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $run_dir/place.odb
