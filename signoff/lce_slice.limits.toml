# Match slice, hardened partition of lce_top.
# Its port budgets are derived from flat timing and kept in the slice's own configuration.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
