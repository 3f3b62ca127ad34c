# Physical settings of the top, by stage

# Views
set kit_macros {fakeram_256x128 fakeram7_256x256}
set block_views $::env(SLICE_VIEWS)

# Floorplan
set spine_width 12.0
set row_channel 4.0
set edge_margin 2.0
# The north strip's rows stand only in a window of this width centred on the spine, so the strip is
# made taller to give the record output the same area in a compact block
set north_margin 20.0
set north_window 80.0
set core_margin 0.54
# A 2 um halo left the spine 8 um of rows, and the detailed route failed there at 70% to 95% density
set macro_halo 1.0
set sram_channel 12.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25
set top_utilization 0.45

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 21.6
set m8_strap_width 1.6
set m8_strap_pitch 5.4
set m9_strap_width 1.6
set m9_strap_pitch 7.2

# Placement
# At 0.58 the placer spread the spine stages' registers into the band and the strip under slice 1,
# up to 150 um from the spine, and their gated clock branches came out up to 290 ps late; at 0.70
# they stay in the spine, whose rows the 1 um halos widen from 8 um to 10 um
set place_density 0.70
set min_routing_layer M2
set max_routing_layer M7
set setup_repair_margin 20
