# Sign-off of the top level, with the four match slices as hardened blocks
include = "signoff/lce_top.limits.toml"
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

# Power, at the sign-off corner. The grid is fed from the bumps above it: a 16 um pad every 50 um along
# each M9 strap, the VSS pads half a step from the VDD pads, none over the notch. Each pad is three
# points along its strap.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 6.0
sources.VDD = [
  ["M9", 43.74, 17.0], ["M9", 43.74, 25.0], ["M9", 43.74, 33.0], ["M9", 43.74, 67.0],
  ["M9", 43.74, 75.0], ["M9", 43.74, 83.0], ["M9", 43.74, 117.0], ["M9", 43.74, 125.0],
  ["M9", 43.74, 133.0], ["M9", 43.74, 167.0], ["M9", 43.74, 175.0], ["M9", 43.74, 183.0],
  ["M9", 43.74, 217.0], ["M9", 43.74, 225.0], ["M9", 43.74, 233.0], ["M9", 43.74, 267.0],
  ["M9", 43.74, 275.0], ["M9", 43.74, 283.0], ["M9", 43.74, 317.0], ["M9", 43.74, 325.0],
  ["M9", 43.74, 333.0], ["M9", 86.94, 17.0], ["M9", 86.94, 25.0], ["M9", 86.94, 33.0],
  ["M9", 86.94, 67.0], ["M9", 86.94, 75.0], ["M9", 86.94, 83.0], ["M9", 86.94, 117.0],
  ["M9", 86.94, 125.0], ["M9", 86.94, 133.0], ["M9", 86.94, 167.0], ["M9", 86.94, 175.0],
  ["M9", 86.94, 183.0], ["M9", 86.94, 217.0], ["M9", 86.94, 225.0], ["M9", 86.94, 233.0],
  ["M9", 86.94, 267.0], ["M9", 86.94, 275.0], ["M9", 86.94, 283.0], ["M9", 86.94, 317.0],
  ["M9", 86.94, 325.0], ["M9", 86.94, 333.0], ["M9", 130.14, 17.0], ["M9", 130.14, 25.0],
  ["M9", 130.14, 33.0], ["M9", 130.14, 67.0], ["M9", 130.14, 75.0], ["M9", 130.14, 83.0],
  ["M9", 130.14, 117.0], ["M9", 130.14, 125.0], ["M9", 130.14, 133.0], ["M9", 130.14, 167.0],
  ["M9", 130.14, 175.0], ["M9", 130.14, 183.0], ["M9", 130.14, 217.0], ["M9", 130.14, 225.0],
  ["M9", 130.14, 233.0], ["M9", 130.14, 267.0], ["M9", 130.14, 275.0], ["M9", 130.14, 283.0],
  ["M9", 130.14, 317.0], ["M9", 130.14, 325.0], ["M9", 130.14, 333.0], ["M9", 173.34, 167.0],
  ["M9", 173.34, 175.0], ["M9", 173.34, 183.0], ["M9", 173.34, 217.0], ["M9", 173.34, 225.0],
  ["M9", 173.34, 233.0], ["M9", 173.34, 267.0], ["M9", 173.34, 275.0], ["M9", 173.34, 283.0],
  ["M9", 173.34, 317.0], ["M9", 173.34, 325.0], ["M9", 173.34, 333.0], ["M9", 216.54, 167.0],
  ["M9", 216.54, 175.0], ["M9", 216.54, 183.0], ["M9", 216.54, 217.0], ["M9", 216.54, 225.0],
  ["M9", 216.54, 233.0], ["M9", 216.54, 267.0], ["M9", 216.54, 275.0], ["M9", 216.54, 283.0],
  ["M9", 216.54, 317.0], ["M9", 216.54, 325.0], ["M9", 216.54, 333.0], ["M9", 259.74, 167.0],
  ["M9", 259.74, 175.0], ["M9", 259.74, 183.0], ["M9", 259.74, 217.0], ["M9", 259.74, 225.0],
  ["M9", 259.74, 233.0], ["M9", 259.74, 267.0], ["M9", 259.74, 275.0], ["M9", 259.74, 283.0],
  ["M9", 259.74, 317.0], ["M9", 259.74, 325.0], ["M9", 259.74, 333.0], ["M9", 302.94, 167.0],
  ["M9", 302.94, 175.0], ["M9", 302.94, 183.0], ["M9", 302.94, 217.0], ["M9", 302.94, 225.0],
  ["M9", 302.94, 233.0], ["M9", 302.94, 267.0], ["M9", 302.94, 275.0], ["M9", 302.94, 283.0],
  ["M9", 302.94, 317.0], ["M9", 302.94, 325.0], ["M9", 302.94, 333.0],
]
sources.VSS = [
  ["M9", 22.14, 42.0], ["M9", 22.14, 50.0], ["M9", 22.14, 58.0], ["M9", 22.14, 92.0],
  ["M9", 22.14, 100.0], ["M9", 22.14, 108.0], ["M9", 22.14, 142.0], ["M9", 22.14, 150.0],
  ["M9", 22.14, 158.0], ["M9", 22.14, 192.0], ["M9", 22.14, 200.0], ["M9", 22.14, 208.0],
  ["M9", 22.14, 242.0], ["M9", 22.14, 250.0], ["M9", 22.14, 258.0], ["M9", 22.14, 292.0],
  ["M9", 22.14, 300.0], ["M9", 22.14, 308.0], ["M9", 22.14, 342.0], ["M9", 22.14, 350.0],
  ["M9", 22.14, 358.0], ["M9", 65.34, 42.0], ["M9", 65.34, 50.0], ["M9", 65.34, 58.0],
  ["M9", 65.34, 92.0], ["M9", 65.34, 100.0], ["M9", 65.34, 108.0], ["M9", 65.34, 142.0],
  ["M9", 65.34, 150.0], ["M9", 65.34, 158.0], ["M9", 65.34, 192.0], ["M9", 65.34, 200.0],
  ["M9", 65.34, 208.0], ["M9", 65.34, 242.0], ["M9", 65.34, 250.0], ["M9", 65.34, 258.0],
  ["M9", 65.34, 292.0], ["M9", 65.34, 300.0], ["M9", 65.34, 308.0], ["M9", 65.34, 342.0],
  ["M9", 65.34, 350.0], ["M9", 65.34, 358.0], ["M9", 108.54, 42.0], ["M9", 108.54, 50.0],
  ["M9", 108.54, 58.0], ["M9", 108.54, 92.0], ["M9", 108.54, 100.0], ["M9", 108.54, 108.0],
  ["M9", 108.54, 142.0], ["M9", 108.54, 150.0], ["M9", 108.54, 158.0], ["M9", 108.54, 192.0],
  ["M9", 108.54, 200.0], ["M9", 108.54, 208.0], ["M9", 108.54, 242.0], ["M9", 108.54, 250.0],
  ["M9", 108.54, 258.0], ["M9", 108.54, 292.0], ["M9", 108.54, 300.0], ["M9", 108.54, 308.0],
  ["M9", 108.54, 342.0], ["M9", 108.54, 350.0], ["M9", 108.54, 358.0], ["M9", 151.74, 42.0],
  ["M9", 151.74, 50.0], ["M9", 151.74, 58.0], ["M9", 151.74, 92.0], ["M9", 151.74, 100.0],
  ["M9", 151.74, 108.0], ["M9", 151.74, 142.0], ["M9", 151.74, 150.0], ["M9", 151.74, 158.0],
  ["M9", 151.74, 192.0], ["M9", 151.74, 200.0], ["M9", 151.74, 208.0], ["M9", 151.74, 242.0],
  ["M9", 151.74, 250.0], ["M9", 151.74, 258.0], ["M9", 151.74, 292.0], ["M9", 151.74, 300.0],
  ["M9", 151.74, 308.0], ["M9", 151.74, 342.0], ["M9", 151.74, 350.0], ["M9", 151.74, 358.0],
  ["M9", 194.94, 142.0], ["M9", 194.94, 150.0], ["M9", 194.94, 158.0], ["M9", 194.94, 192.0],
  ["M9", 194.94, 200.0], ["M9", 194.94, 208.0], ["M9", 194.94, 242.0], ["M9", 194.94, 250.0],
  ["M9", 194.94, 258.0], ["M9", 194.94, 292.0], ["M9", 194.94, 300.0], ["M9", 194.94, 308.0],
  ["M9", 194.94, 342.0], ["M9", 194.94, 350.0], ["M9", 194.94, 358.0], ["M9", 238.14, 142.0],
  ["M9", 238.14, 150.0], ["M9", 238.14, 158.0], ["M9", 238.14, 192.0], ["M9", 238.14, 200.0],
  ["M9", 238.14, 208.0], ["M9", 238.14, 242.0], ["M9", 238.14, 250.0], ["M9", 238.14, 258.0],
  ["M9", 238.14, 292.0], ["M9", 238.14, 300.0], ["M9", 238.14, 308.0], ["M9", 238.14, 342.0],
  ["M9", 238.14, 350.0], ["M9", 238.14, 358.0], ["M9", 281.34, 142.0], ["M9", 281.34, 150.0],
  ["M9", 281.34, 158.0], ["M9", 281.34, 192.0], ["M9", 281.34, 200.0], ["M9", 281.34, 208.0],
  ["M9", 281.34, 242.0], ["M9", 281.34, 250.0], ["M9", 281.34, 258.0], ["M9", 281.34, 292.0],
  ["M9", 281.34, 300.0], ["M9", 281.34, 308.0], ["M9", 281.34, 342.0], ["M9", 281.34, 350.0],
  ["M9", 281.34, 358.0],
]
