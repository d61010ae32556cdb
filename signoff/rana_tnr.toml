include = ["signoff/rana_tnr.limits.toml", "signoff/rana_tnr.shared.toml", "signoff/rana_tnr.sources.toml"]
design = "design.json"

# A run on another build folder: -D flow=build/NAME/flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rana_tnr.v"
odb = "$flow/final/rana_tnr.odb"
gds = "$flow/final/rana_tnr.gds"

# MODES
# The core period reaches the constraints from each configuration's own modes.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "8.333" }
