include = ["signoff/rana_tnr.limits.toml", "signoff/rana_tnr.shared.toml", "signoff/rana_tnr.sources.toml"]
name = "rana_tnr-id-metal"
design = "build/id_register/src/design.json"

# Trial only: the release bits of the 1.1 database rewired to another number
# on metal, judged with --only frozen against the 1.1 database.
[vars]
id_flow = "build/id_register/flow"
trial_flow = "build/id_register/metal_trial"

[files]
synth = "$id_flow/synth/rana_tnr.v"
odb = "$trial_flow/final/rana_tnr.odb"
gds = "$trial_flow/final/rana_tnr.gds"

[frozen]
start = "$id_flow/final/rana_tnr.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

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
