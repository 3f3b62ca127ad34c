# Physical settings of the match slice, by stage

# Views
set kit_macros {fakeram_256x128}
set block_views {}

# Floorplan
set core_utilization 0.54
set core_aspect_ratio 1.3
set core_margin 0.54
set sram_channel 12.0
set macro_halo 2.0
set pin_layer M4
set pin_edge west
set tap_distance 25

# Power grid
set rail_width 0.018
set m4_strap_width 0.024
set m4_strap_pitch 11.34
set m5_strap_width 0.12
set m5_strap_pitch 4.32

# Placement
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M5
set setup_repair_margin 0
