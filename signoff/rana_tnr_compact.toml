include = ["signoff/rana_tnr.limits.toml", "signoff/rana_tnr.shared.toml", "signoff/rana_tnr_compact.sources.toml"]
name = "rana_tnr-compact"
design = "build/id_register/src/design.json"

# The compact's routed database is the ECO's start.
[vars]
compact = "build/compact/flow"
id_flow = "build/compact/id_register/flow"

[files]
synth = "$id_flow/synth/rana_tnr.v"
odb = "$id_flow/final/rana_tnr.odb"
gds = "$id_flow/final/rana_tnr.gds"

[frozen]
start = "$compact/final/rana_tnr.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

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

# COMPACT TARGETS
[[goal]]
figure = "die_area_um2"
max = 3320000

[[goal]]
figure = "power_mw"
max = 66.1352

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 130
