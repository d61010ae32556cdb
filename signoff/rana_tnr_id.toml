include = ["signoff/rana_tnr.limits.toml", "signoff/rana_tnr.shared.toml", "signoff/rana_tnr.sources.toml"]
name = "rana_tnr-id"
design = "build/id_register/src/design.json"

# The 1.0 database is the ECO's start.
[vars]
flow = "build/flow"
id_flow = "build/id_register/flow"

[files]
synth = "$id_flow/synth/rana_tnr.v"
odb = "$id_flow/final/rana_tnr.odb"
gds = "$id_flow/final/rana_tnr.gds"

[frozen]
start = "$flow/final/rana_tnr.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 130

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
