# DESIGN
DESIGN      := rana_tnr
SAD_COLUMNS ?= 6
# Core clock of the functional mode (ns)
CLK_PERIOD  ?= 8.333

# TOOLS
THREADS     ?= 8
YOSYS       ?= yosys
OPENROAD    ?= openroad
PDK_ROOT    ?= /opt/pdk

# BUILD
FLOW_DIR    ?= build/flow
RTL_LIST    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES   := $(RTL_LIST)

export DESIGN SAD_COLUMNS CLK_PERIOD THREADS PDK_ROOT FLOW_DIR RTL_FILES
