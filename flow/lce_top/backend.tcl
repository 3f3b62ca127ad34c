# Settings of the top's stages after placement, by stage

# H-tree
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_layers M6-M7
set balance_passes 6

# Leaf trees
set leaf_root_buffer BUFx12_ASAP7_75t_L
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Repair after the tree
set hold_repair_margin 10
set hold_buffer_percent 20

# Global routing
# M6 and M7 over the slices carry only the grid's vias to the slices' straps, which the router counts
# itself, and the buses between the band and the spine stages, which run there by design. They get no
# adjustment: on run 10's tree a probe of the global route left 787 overflows at 0.10 and 423 at 0,
# most of them where the buses leave the spine's foot for M7 over the slices.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0}
set route_hold_margin 5

# Detailed routing, which starts only from a global route within these slacks at every corner
set route_setup_floor -20
set route_hold_floor -10
set detail_route_iterations 64
