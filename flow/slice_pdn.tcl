# Match slice power grid: M1 and M2 rails, M4 and M5 straps; the M5 straps are the slice's supply pins

set design_input floorplan.odb
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# A wider M4 strap blocks the M2 to M5 vias of the rails beside it, so the M4 straps are of the
# narrowest width and run midway between two rails.
set row_height 0.27
add_pdn_stripe -grid core -layer M4 -width $m4_strap_width -pitch $m4_strap_pitch \
  -offset [expr {21 * $row_height + $row_height / 2 - $m4_strap_width / 2}] \
  -spacing [expr {21 * $row_height - $m4_strap_width}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}] \
  -extend_to_boundary
# M2 and M4 both run horizontally, so the rails join the grid through the M5 straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# SRAMs
# Their supply pins are M4 stripes across the whole macro, which the M5 straps cross.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $run_dir/pdn.odb
