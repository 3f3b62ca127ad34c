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

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
