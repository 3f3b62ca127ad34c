# Amagasaki-LCE top level. The four match slices are hardened blocks.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.9434

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_axi", "s_axil_aclk"]
modes = ["func"]
period_ns = 1.8868
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# One byte per cycle per slice, less 0.25% for dealing gaps in a random mix of line lengths.
[[goal]]
figure = "bench_bytes_per_kcycle"
min = 3990

[[goal]]
figure = "bench_short_bytes_per_kcycle"
min = 3990

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 6.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"
