include = "signoff/midge_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/midge_dpd.odb"
gds = "build/flow/final/midge_dpd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[sim]
models = ["tb/cells/*.sv"]

# SCAN
[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after synthesis"
