include = ["signoff/rana_tnr_133.limits.toml", "signoff/rana_tnr.shared.toml", "signoff/rana_tnr_133.sources.toml"]
name = "rana_tnr_133"
design = "build/speed/id_register/src/design.json"

# The speed grade's routed database is the ECO's start.
[vars]
speed = "build/speed/flow"
id_flow = "build/speed/id_register/flow"

[files]
synth = "$id_flow/synth/rana_tnr.v"
odb = "$id_flow/final/rana_tnr.odb"
gds = "$id_flow/final/rana_tnr.gds"

[frozen]
start = "$speed/final/rana_tnr.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# MODES
# The core clock is 7.5 ns, and the line store is read in two cycles.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/line_reads.sdc"]
vars = { CLK_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/line_reads.sdc"]
vars = { CLK_PERIOD = "7.5" }

# SPEED GRADE TARGETS
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 130
