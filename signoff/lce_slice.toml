# Sign-off of the match slice, hardened once and placed four times in lce_top
include = "signoff/lce_slice.limits.toml"
design = "designs/lce_slice.json"

[files]
synth = "build/lce_slice/synth/1_2_yosys.v"
odb = "build/lce_slice/final.odb"
gds = "build/lce_slice/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lce_slice_shift.sdc"]

# Port budgets of the slice, first estimated from the spine stage registers beside its pins (see the
# functional SDC) and to be rebudgeted once from flat timing.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst", "feed_*", "credit_*", "result_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The slice's bench is the top's, so the top's line buffer SRAM needs its model here too.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
