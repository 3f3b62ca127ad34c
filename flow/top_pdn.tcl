# Top power grid: M1 and M2 rails, M5 and M6 straps over the cells, M7 to M9 above; the slices are
# joined from M8 straight down to their M5 pins

set design_input floorplan.odb
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs, whose supply pins are M4 stripes
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x256} -halo [lrepeat 4 $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# Slices
# Over a slice only M8 and M9 run, and M8 drops to the slice's M5 straps, so that M6 and M7 stay free
# for the buses between the band and the spine.
# The stack's default arrays, 24 by 2 cuts at a 66 nm pitch over the 1.6 um M8 strap, broke the deck's
# V6 spacing (45 nm; 33,908 markers on run 22's GDS) and left an M6 landing 1.57 um tall against
# M6's 640 nm limit (M6.W.2, 564 markers). A 78 nm pitch and at most seven rows give 7 by 1 cuts and an
# M6 landing 0.52 um tall. Where the strap crosses a slice's north or south edge the shorter array does
# not fit the overlap, and pdngen drops those 111 of the 5,907 stacks (PDN-0195).
define_pdn_grid -name slice -macro -cells lce_slice -halo [lrepeat 4 0] -obstructions {M6 M7}
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $run_dir/pdn.odb
