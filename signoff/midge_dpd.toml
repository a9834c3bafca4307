include = "signoff/midge_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/midge_dpd.v"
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
