# Sign-off of the top level, with the four match slices as hardened blocks
include = ["signoff/lce_top.limits.toml", "signoff/lce_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lce_top/synth/1_2_yosys.v"
odb = "build/lce_top/final.odb"
gds = "build/lce_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lce_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "lce_slice"
lef = "build/lce_slice/views/lce_slice.lef"
gds = "build/lce_slice/final.gds"
lib = { slow = "build/lce_slice/views/lce_slice_SS.lib", fast = "build/lce_slice/views/lce_slice_FF.lib", typical = "build/lce_slice/views/lce_slice_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Both resets are synchronized on clk before any use.
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func", "shift"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer on clk"

# Scan chains 8 and 9 change clock branch through lockup latches.
[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]"]
reason = "a record beat's tkeep is a run of ones from lane 0, so its lane 0 is always kept"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the control registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one branch of the H-tree to another"

# Power, at the sign-off corner. The bumps' feed points are generated from the power grid
# (signoff/lce_top.power.toml).
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 6.0
