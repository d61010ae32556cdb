SHELL := /bin/bash

include flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# FLOW_SETTINGS names a derivative's settings file, read after flow/settings.tcl.
FLOW_SETTINGS ?=
export FLOW_SETTINGS

SETTINGS := flow/settings.tcl flow/config.mk $(FLOW_SETTINGS)
SDC      := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc \
            constraints/line_reads.sdc constraints/scan_controls_133.sdc
OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: synth floorplan scan pdn slices place check_floorplan early clean_flow FORCE

synth:     $(FLOW_DIR)/synth/$(DESIGN).v
floorplan: $(FLOW_DIR)/floorplan/$(DESIGN).odb
scan:      $(FLOW_DIR)/scan/$(DESIGN).odb
pdn:       $(FLOW_DIR)/pdn/$(DESIGN).odb
slices:    $(FLOW_DIR)/slices/$(DESIGN).odb
place:     $(FLOW_DIR)/place/$(DESIGN).odb

# INPUT STAMPS
# A stage depends on a digest of its inputs' content rather than on their
# dates, so a fresh checkout over a kept build folder reruns only the stages
# whose scripts or sources really changed.
define stamp
$(FLOW_DIR)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

SYNTH_SCRIPTS := flow/synth.tcl $(wildcard flow/*.script) flow/config.mk $(FLOW_SETTINGS)

$(eval $(call stamp,synth,$(SYNTH_SCRIPTS) design.json $(RTL_FILES)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/reset_ties.tcl flow/macro_ties.tcl $(SETTINGS) $(SDC)))
$(eval $(call stamp,scan,flow/scan.tcl $(SETTINGS)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(SETTINGS)))
$(eval $(call stamp,slices,flow/slices.tcl flow/sram_capture.tcl $(SETTINGS)))
$(eval $(call stamp,place,flow/place.tcl flow/reset_ties.tcl flow/macro_ties.tcl $(SETTINGS) $(SDC)))
$(eval $(call stamp,cts,flow/cts.tcl flow/sram_branches.tcl $(SETTINGS) $(SDC)))
$(eval $(call stamp,grt,flow/grt.tcl flow/sram_branches.tcl flow/macro_diodes.tcl $(SETTINGS) $(SDC)))
$(eval $(call stamp,route,flow/drt.tcl $(SETTINGS) $(SDC)))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_parasitics.tcl flow/sram_branches.tcl flow/sram_outputs.tcl flow/macro_diodes.tcl flow/sram_output_diodes.tcl $(SETTINGS) $(SDC)))
$(eval $(call stamp,finish,flow/finish.tcl $(SETTINGS) $(SDC)))
$(eval $(call stamp,handoff,flow/handoff.tcl $(SETTINGS) $(SDC)))

# SYNTHESIS
# The parameter file changes only when SAD_COLUMNS or the period does, so that synthesis reruns then.
PARAMETERS = SAD_COLUMNS=$(SAD_COLUMNS) CLK_PERIOD=$(CLK_PERIOD)

$(FLOW_DIR)/synth/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(PARAMETERS)" | cmp -s - $@ || echo "$(PARAMETERS)" > $@

$(FLOW_DIR)/synth/$(DESIGN).v: $(FLOW_DIR)/stamps/synth.sha $(FLOW_DIR)/synth/parameters.txt
	@mkdir -p $(@D)
	$(YOSYS) -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@cat $(@D)/cells.txt

# PHYSICAL STAGES
$(FLOW_DIR)/floorplan/$(DESIGN).odb: $(FLOW_DIR)/stamps/floorplan.sha $(FLOW_DIR)/synth/$(DESIGN).v
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/scan/$(DESIGN).odb: $(FLOW_DIR)/stamps/scan.sha $(FLOW_DIR)/floorplan/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/scan.log flow/scan.tcl

$(FLOW_DIR)/pdn/$(DESIGN).odb: $(FLOW_DIR)/stamps/pdn.sha $(FLOW_DIR)/scan/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/pdn.log flow/pdn.tcl

$(FLOW_DIR)/slices/$(DESIGN).odb: $(FLOW_DIR)/stamps/slices.sha $(FLOW_DIR)/pdn/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/slices.log flow/slices.tcl

$(FLOW_DIR)/place/$(DESIGN).odb: $(FLOW_DIR)/stamps/place.sha $(FLOW_DIR)/slices/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/place.log flow/place.tcl

# CHECKS
check_floorplan: $(FLOW_DIR)/place/$(DESIGN).odb
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

early: $(FLOW_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $<

clean_flow:
	rm -rf $(FLOW_DIR)

# CONTINUOUS INTEGRATION
.PHONY: ci bench model cases

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Releases 1.0 and 1.1 keep their benches; mutants and coverage run on the
# newest RTL, the speed grade's copy.
bench: id_copy speed_copy
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench
	signoff run signoff/$(DESIGN)_id.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_id
	signoff run signoff/$(DESIGN)_133.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench_133

ci: model bench place check_floorplan early compact_early speed_early
	scripts/run_check.sh port_registers build/checks/port_check.log $(MAKE) --no-print-directory port_check

# CLOCK TREE, ROUTING AND FINISHING
.PHONY: cts grt route eco finish clock_check slice_check

cts:    $(FLOW_DIR)/cts/$(DESIGN).odb
grt:    $(FLOW_DIR)/grt/$(DESIGN).odb
route:  $(FLOW_DIR)/route/$(DESIGN).odb
eco:    $(FLOW_DIR)/eco/$(DESIGN).odb
finish: $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/final/$(DESIGN).gds

$(FLOW_DIR)/cts/$(DESIGN).odb: $(FLOW_DIR)/stamps/cts.sha $(FLOW_DIR)/place/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/cts.log flow/cts.tcl

# LAYOUT PICTURE
.PHONY: picture picture_routed

picture: $(FLOW_DIR)/place/$(DESIGN).odb scripts/layout_boxes.tcl scripts/layout_picture.py
	DATABASE=$< BOXES=$(FLOW_DIR)/place/boxes.txt $(OPENROAD_RUN) scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_DIR)/place/boxes.txt doc/images/rana_tnr_placed.png

# Routed picture: Metal2 to Metal5 and TopMetal1 of the final GDS
picture_routed: $(FLOW_DIR)/final/$(DESIGN).gds scripts/layout_routed.py
	$${PYTHON_EXE:-python3} scripts/layout_routed.py $< doc/images/rana_tnr_routed.png \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# CLOCK AND SLICE CHECKS
# CHECK_DB names another database; INSERTION_LIMIT and SKEW_LIMIT (ns) override the limits.
# CLOCK_CORNER=fast reports the fast corner's insertion without checking it.
clock_check: $(or $(CHECK_DB),$(FLOW_DIR)/final/$(DESIGN).odb)
	CHECK_DB=$< INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) CLOCK_CORNER=$(CLOCK_CORNER) \
	  $(OPENROAD_RUN) scripts/clock_insertion.tcl

slice_check: $(or $(CHECK_DB),$(FLOW_DIR)/final/$(DESIGN).odb) $(FLOW_DIR)/place/$(DESIGN).odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_slices.tcl

$(FLOW_DIR)/grt/$(DESIGN).odb: $(FLOW_DIR)/stamps/grt.sha $(FLOW_DIR)/cts/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/grt.log flow/grt.tcl

$(FLOW_DIR)/route/$(DESIGN).odb: $(FLOW_DIR)/stamps/route.sha $(FLOW_DIR)/grt/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/route.log flow/drt.tcl

# ECO
# Hold misses left after detailed routing are repaired on the routed database
# with extracted parasitics, and only the touched nets are routed again.
$(FLOW_DIR)/eco/$(DESIGN).odb: $(FLOW_DIR)/stamps/eco.sha $(FLOW_DIR)/route/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/parasitics.log flow/eco_parasitics.tcl
	$(OPENROAD_RUN) -log $(@D)/eco.log flow/eco.tcl

$(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/final/$(DESIGN).gds &: $(FLOW_DIR)/stamps/finish.sha $(FLOW_DIR)/eco/$(DESIGN).odb
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/finish.log flow/finish.tcl

# HAND-OFF VIEWS
# One session for each corner, because a timing model written with several
# corners loaded takes the slow delays into the fast view. The slow session
# writes the physical views, the parasitics and the func SDC, so it runs first,
# and the shift SDC has a session of its own.
.PHONY: handoff sources

HANDOFF = $(FLOW_DIR)/handoff/$(DESIGN)

handoff: $(HANDOFF)_typ.lib $(HANDOFF)_fast.lib $(HANDOFF)_shift.sdc
	set -o pipefail; $${PYTHON_EXE:-python3} scripts/check_views.py $(FLOW_DIR) | tee $(FLOW_DIR)/handoff/check_views.log
	for corner in slow typ fast; do \
	  CORNER=$$corner FLOW_DIR=$(FLOW_DIR) sta -no_init -exit scripts/port_timing.tcl > $(FLOW_DIR)/handoff/port_timing_$$corner.txt || exit 1; \
	done

$(HANDOFF)_slow.lib: $(FLOW_DIR)/stamps/handoff.sha $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	CORNER=slow MODE=func $(OPENROAD_RUN) -log $(@D)/slow.log flow/handoff.tcl

$(HANDOFF)_typ.lib $(HANDOFF)_fast.lib: $(HANDOFF)_%.lib: $(HANDOFF)_slow.lib
	CORNER=$* MODE=func $(OPENROAD_RUN) -log $(@D)/$*.log flow/handoff.tcl

$(HANDOFF)_shift.sdc: $(HANDOFF)_slow.lib
	CORNER=slow MODE=shift $(OPENROAD_RUN) -log $(@D)/shift.log flow/handoff.tcl

# POWER FEED POINTS
SOURCES ?= signoff/$(DESIGN).sources.toml
# Generated from the routed straps and committed, because the sign-off
# configuration includes it.
sources: $(FLOW_DIR)/final/$(DESIGN).odb
	SOURCES=$(SOURCES) $(OPENROAD_RUN) scripts/power_sources.tcl

# PROJECT CHECKS
# Each writes its log under build/checks and fails on a miss.
LIBERTY_SLOW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach size,512x64 256x48 64x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: port_check scan_shift reset_check utilization antenna_gds

port_check: $(FLOW_DIR)/synth/$(DESIGN).v
	python3 scripts/port_registers.py $< $(LIBERTY_SLOW)

scan_shift: $(FLOW_DIR)/final/$(DESIGN).odb
	bash scripts/scan_shift.sh $(FLOW_DIR)/final/$(DESIGN).v build/scan_shift

reset_check:
	bash scripts/reset_four_state.sh build/reset_four_state

utilization: $(FLOW_DIR)/final/$(DESIGN).odb
	CHECK_DB=$(FLOW_DIR)/place/$(DESIGN).odb $(OPENROAD_RUN) scripts/check_floorplan.tcl
	CHECK_DB=$< $(OPENROAD_RUN) scripts/utilization.tcl

# Antenna ratios on the GDS, with the SRAMs' own wiring and gates
antenna_gds: $(FLOW_DIR)/final/$(DESIGN).gds
	bash scripts/antenna_gds.sh $< $(FLOW_DIR)/checks/antenna_gds

# RELEASE 1.1: ID REGISTER
# The patch goes on a copy of the RTL and bench, and the copy's synthesis is
# the reference netlist for equivalence. The ECO starts from the final 1.0
# database only when its placement matches the released digest.
# ID_BASE names another folder, ending in a slash, whose rtl, tb and
# design.json the patch goes on.
ID_DIR     ?= build/id_register
ID_BASE    ?=
ID_SRC     := $(ID_DIR)/src
ID_FLOW    ?= $(ID_DIR)/flow
ID_DIGEST  ?= eco/id_register/placement.digest
ID_RTL     := $(addprefix $(ID_SRC)/,$(RTL_LIST))
ID_HANDOFF  = $(ID_FLOW)/handoff/$(DESIGN)

.PHONY: id_copy id_synth id_eco id_handoff id_checks

id_copy:  $(ID_SRC)/design.json
id_synth: $(ID_FLOW)/synth/$(DESIGN).v
id_eco:   $(ID_FLOW)/final/$(DESIGN).odb

# The copy is made again only when its sources change, so that a build of the
# compact beside 1.1 never finds it half written.
ID_COPY_INPUTS = $(ID_BASE)design.json $(addprefix $(ID_BASE),$(RTL_LIST)) $(shell find $(ID_BASE)tb -type f | sort) \
                 eco/id_register/id_register.patch eco/id_register/copy_design.py

$(ID_DIR)/copy.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ID_COPY_INPUTS) | cmp -s - $@ || sha256sum $(ID_COPY_INPUTS) > $@

$(ID_SRC)/design.json: $(ID_DIR)/copy.sha
	@rm -rf $(ID_SRC) && mkdir -p $(ID_SRC)
	@cp -r $(ID_BASE)rtl $(ID_BASE)tb $(ID_BASE)design.json $(ID_SRC)/
	patch -s -p1 -d $(ID_SRC) < eco/id_register/id_register.patch
	python3 eco/id_register/copy_design.py $@ $(ID_SRC)

$(ID_FLOW)/stamps/synth.sha: $(ID_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_SCRIPTS) $(ID_SRC)/design.json $(ID_RTL) | cmp -s - $@ || \
	  sha256sum $(SYNTH_SCRIPTS) $(ID_SRC)/design.json $(ID_RTL) > $@

$(ID_FLOW)/synth/$(DESIGN).v: $(ID_FLOW)/stamps/synth.sha $(FLOW_DIR)/synth/parameters.txt
	@mkdir -p $(@D)
	FLOW_DIR=$(ID_FLOW) RTL_FILES="$(ID_RTL)" $(YOSYS) -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@cat $(@D)/cells.txt

ID_ECO_INPUTS = eco/id_register/eco.tcl eco/id_register/placement_digest.tcl $(ID_DIGEST) \
                $(SETTINGS) constraints/flow.sdc

$(ID_FLOW)/stamps/eco.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ID_ECO_INPUTS) | cmp -s - $@ || sha256sum $(ID_ECO_INPUTS) > $@

# The views and checks read the slice map of the 1.0 placement.
$(ID_FLOW)/final/$(DESIGN).odb $(ID_FLOW)/final/$(DESIGN).gds $(ID_FLOW)/final/$(DESIGN).v &: \
    $(ID_FLOW)/stamps/eco.sha $(FLOW_DIR)/final/$(DESIGN).odb
	@mkdir -p $(ID_FLOW)/final $(ID_FLOW)/digest
ifneq ($(ID_DIGEST),)
	DATABASE=$(FLOW_DIR)/final/$(DESIGN).odb DIGEST=$(ID_DIGEST) LISTING_DIR=$(ID_FLOW)/digest \
	  $(OPENROAD_RUN) -log $(ID_FLOW)/digest/check.log eco/id_register/placement_digest.tcl
else
	@echo "DIGEST none: $(FLOW_DIR)/final/$(DESIGN).odb is not checked against a released placement" | tee $(ID_FLOW)/digest/check.log
endif
	ln -sfn $(abspath $(FLOW_DIR))/place $(ID_FLOW)/place
	ln -sfn $(abspath $(FLOW_DIR))/slices $(ID_FLOW)/slices
	START_DB=$(FLOW_DIR)/final/$(DESIGN).odb FLOW_DIR=$(ID_FLOW) \
	  $(OPENROAD_RUN) -log $(ID_FLOW)/final/eco.log eco/id_register/eco.tcl
	@grep "^ECO [0-9]" $(ID_FLOW)/final/eco.log

# Digest of the released placement, written from the final 1.0 database of a
# sign-off run and committed.
id_digest: $(FLOW_DIR)/final/$(DESIGN).odb
	DATABASE=$< DIGEST=eco/id_register/placement.digest LISTING_DIR=$(ID_FLOW)/digest WRITE=1 \
	  $(OPENROAD_RUN) eco/id_register/placement_digest.tcl

id_handoff: $(ID_HANDOFF)_typ.lib $(ID_HANDOFF)_fast.lib $(ID_HANDOFF)_shift.sdc
	set -o pipefail; $${PYTHON_EXE:-python3} scripts/check_views.py $(ID_FLOW) | tee $(ID_FLOW)/handoff/check_views.log
	for corner in slow typ fast; do \
	  CORNER=$$corner FLOW_DIR=$(ID_FLOW) sta -no_init -exit scripts/port_timing.tcl > $(ID_FLOW)/handoff/port_timing_$$corner.txt || exit 1; \
	done

$(ID_HANDOFF)_slow.lib: $(FLOW_DIR)/stamps/handoff.sha $(ID_FLOW)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	FLOW_DIR=$(ID_FLOW) CORNER=slow MODE=func $(OPENROAD_RUN) -log $(@D)/slow.log flow/handoff.tcl

$(ID_HANDOFF)_typ.lib $(ID_HANDOFF)_fast.lib: $(ID_HANDOFF)_%.lib: $(ID_HANDOFF)_slow.lib
	FLOW_DIR=$(ID_FLOW) CORNER=$* MODE=func $(OPENROAD_RUN) -log $(@D)/$*.log flow/handoff.tcl

$(ID_HANDOFF)_shift.sdc: $(ID_HANDOFF)_slow.lib
	FLOW_DIR=$(ID_FLOW) CORNER=slow MODE=shift $(OPENROAD_RUN) -log $(@D)/shift.log flow/handoff.tcl

# The project's checks on the ECO database, under keys of their own.
.PHONY: id_port_check id_scan_shift id_reset_check id_clock_check id_slice_check id_utilization id_antenna_gds

id_port_check: $(ID_FLOW)/synth/$(DESIGN).v
	python3 scripts/port_registers.py $< $(LIBERTY_SLOW)

id_scan_shift: $(ID_FLOW)/final/$(DESIGN).odb
	bash scripts/scan_shift.sh $(ID_FLOW)/final/$(DESIGN).v $(ID_FLOW)/checks/scan_shift

id_reset_check: $(ID_SRC)/design.json
	bash scripts/reset_four_state.sh $(ID_FLOW)/checks/reset_four_state $(ID_SRC)/rtl

id_clock_check: $(ID_FLOW)/final/$(DESIGN).odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/clock_insertion.tcl

id_slice_check: $(ID_FLOW)/final/$(DESIGN).odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_slices.tcl

id_utilization: $(ID_FLOW)/final/$(DESIGN).odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/utilization.tcl

id_antenna_gds: $(ID_FLOW)/final/$(DESIGN).gds
	bash scripts/antenna_gds.sh $< $(ID_FLOW)/checks/antenna_gds

ID_PICTURE ?= doc/images/rana_tnr_id_routed.png

id_picture: $(ID_FLOW)/final/$(DESIGN).gds scripts/layout_routed.py
	$${PYTHON_EXE:-python3} scripts/layout_routed.py $< $(ID_PICTURE) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# COMPACT DERIVATIVE
# The 1.0 RTL is built with flow/compact.tcl into a folder of its own, and
# the 1.1 ECO then runs on its routed database. Its ECO checks no digest
# until the compact is released.
COMPACT_DIR     := build/compact
COMPACT_FLOW    := $(COMPACT_DIR)/flow
COMPACT_ID      := $(COMPACT_DIR)/id_register/flow
COMPACT_THREADS ?= 7
COMPACT_MAKE     = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_FLOW) FLOW_SETTINGS=flow/compact.tcl \
                   ID_FLOW=$(COMPACT_ID) ID_DIGEST=$(wildcard $(COMPACT_DIGEST)) SOURCES=signoff/$(DESIGN)_compact.sources.toml \
                   THREADS=$(COMPACT_THREADS)

.PHONY: compact_place compact_early compact_build compact_digest compact_picture compact_compare compact_utilization

compact_place:
	$(COMPACT_MAKE) place check_floorplan

compact_early: compact_place
	signoff run signoff/$(DESIGN)_compact.toml -j $(THREADS) --early $(COMPACT_FLOW)/place/$(DESIGN).odb \
	  --out build/signoff/early_compact

compact_build:
	$(COMPACT_MAKE) finish sources id_synth id_eco id_handoff

# The compact's released placement, from the routed database before its ECO,
# is committed here. Once it is, the compact's ECO checks it.
COMPACT_DIGEST := eco/compact/placement.digest

compact_digest:
	@mkdir -p $(dir $(COMPACT_DIGEST))
	DATABASE=$(COMPACT_FLOW)/final/$(DESIGN).odb DIGEST=$(COMPACT_DIGEST) LISTING_DIR=$(COMPACT_ID)/digest WRITE=1 \
	  RELEASED="the compact derivative (release 1.1c)" $(OPENROAD_RUN) eco/id_register/placement_digest.tcl

compact_picture:
	$(COMPACT_MAKE) ID_PICTURE=doc/images/rana_tnr_compact_routed.png id_picture

# How the compact's views differ from those of release 1.1
compact_compare:
	python3 scripts/compare_views.py $(ID_DIR)/flow $(COMPACT_ID)

compact_utilization:
	$(COMPACT_MAKE) check_floorplan
	$(COMPACT_MAKE) id_utilization

# SPEED GRADE 1.1-133
# The 1.0 RTL with the speed patch is built at 7.5 ns with flow/speed.tcl
# into a folder of its own. The 1.1 patch then goes on that copy, and the
# 1.1 ECO on its routed database, as for the compact. Its ECO checks no
# digest until the speed grade is released.
SPEED_DIR     := build/speed
SPEED_SRC     := $(SPEED_DIR)/src
SPEED_FLOW    := $(SPEED_DIR)/flow
SPEED_ID_DIR  := $(SPEED_DIR)/id_register
SPEED_ID      := $(SPEED_ID_DIR)/flow
SPEED_PATCH   := eco/speed/speed.patch
SPEED_DIGEST  := eco/speed/placement.digest
SPEED_PERIOD  := 7.5
SPEED_THREADS ?= 7
SPEED_MAKE     = $(MAKE) --no-print-directory FLOW_DIR=$(SPEED_FLOW) FLOW_SETTINGS=flow/speed.tcl CLK_PERIOD=$(SPEED_PERIOD) \
                 RTL_FILES="$(addprefix $(SPEED_SRC)/,$(RTL_LIST))" ID_DIR=$(SPEED_ID_DIR) ID_BASE=$(SPEED_SRC)/ \
                 ID_DIGEST=$(wildcard $(SPEED_DIGEST)) SOURCES=signoff/$(DESIGN)_133.sources.toml THREADS=$(SPEED_THREADS)

.PHONY: speed_copy speed_place speed_early speed_build speed_digest speed_picture speed_compare speed_utilization

SPEED_COPY_INPUTS = design.json $(RTL_LIST) $(shell find tb -type f | sort) $(SPEED_PATCH)

$(SPEED_DIR)/copy.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SPEED_COPY_INPUTS) | cmp -s - $@ || sha256sum $(SPEED_COPY_INPUTS) > $@

$(SPEED_SRC)/design.json: $(SPEED_DIR)/copy.sha
	@rm -rf $(SPEED_SRC) && mkdir -p $(SPEED_SRC)
	@cp -r rtl tb design.json $(SPEED_SRC)/
	patch -s -p1 -d $(SPEED_SRC) < $(SPEED_PATCH)

# The copy with the speed patch, and on it the copy with the 1.1 patch
speed_copy: $(SPEED_SRC)/design.json
	$(SPEED_MAKE) id_copy

speed_place: speed_copy
	$(SPEED_MAKE) place check_floorplan

speed_early: speed_place
	signoff run signoff/$(DESIGN)_133.toml -j $(THREADS) --early $(SPEED_FLOW)/place/$(DESIGN).odb \
	  --out build/signoff/early_133

speed_build: speed_copy
	$(SPEED_MAKE) finish sources id_synth id_eco id_handoff

# The speed grade's released placement, from the routed database before its
# ECO, is committed here. Once it is, the speed grade's ECO checks it.
speed_digest:
	@mkdir -p $(dir $(SPEED_DIGEST))
	DATABASE=$(SPEED_FLOW)/final/$(DESIGN).odb DIGEST=$(SPEED_DIGEST) LISTING_DIR=$(SPEED_ID)/digest WRITE=1 \
	  RELEASED="the speed grade (release 1.1-133)" $(OPENROAD_RUN) eco/id_register/placement_digest.tcl

speed_picture:
	$(SPEED_MAKE) ID_PICTURE=doc/images/rana_tnr_133_routed.png id_picture

# How the speed grade's views differ from those of the compact
speed_compare:
	python3 scripts/compare_views.py $(COMPACT_ID) $(SPEED_ID)

speed_utilization:
	$(SPEED_MAKE) check_floorplan
	$(SPEED_MAKE) id_utilization

# SIGN-OFF
# The compact and the speed grade build beside release 1.0. Release 1.0 is
# signed off while the 1.1 ECO is built, then 1.1 and the compact, each with
# five jobs, so that the runs overlap on a 15-core machine. The speed grade
# is signed off once 1.0's run has ended, because four runs at once took
# more than the machine's 48 GB and two were killed (run signoff-11).
# The project's checks run on every database under their keys in
# signoff/pending, the four sets side by side once the sign-off runs have
# ended, because the antenna check on each GDS takes about 20 minutes. Every
# step runs whatever the one before gave, and the target fails at the end if
# any of them failed.
.PHONY: signoff release_1.0 release_1.1 release_1.1c release_1.1-133 checks_1.0 checks_1.1 checks_1.1c checks_1.1-133

# SIGNOFF_ARGS=--record writes every run's figures to runs/signoff.csv, after
# a change that moves them.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 5
RELEASE_CHECKS = port_registers:port_check scan_shift:scan_shift reset_four_state:reset_check \
                 clock_insertion:clock_check slice_map:slice_check utilization:utilization antenna_gds:antenna_gds
ID_CHECKS      = id_port_registers:id_port_check id_scan_shift:id_scan_shift id_reset_four_state:id_reset_check \
                 id_clock_insertion:id_clock_check id_slice_map:id_slice_check id_utilization:id_utilization \
                 id_antenna_gds:id_antenna_gds
DERIVED_CHECKS = port_registers:id_port_check scan_shift:id_scan_shift reset_four_state:id_reset_check \
                 clock_insertion:id_clock_check slice_map:id_slice_check antenna_gds:id_antenna_gds

# run_checks PAIRS, MAKE, KEY PREFIX: each check's log goes to build/checks/PREFIXtarget.log
define run_checks
for pair in $(1); do \
  scripts/run_check.sh $(3)$${pair%%:*} build/checks/$(3)$${pair##*:}.log $(2) --no-print-directory $${pair##*:} || status=1; \
done;
endef

checks_1.0:
	@mkdir -p build/checks
	@status=0; $(call run_checks,$(RELEASE_CHECKS),$(MAKE),) exit $$status

checks_1.1:
	@mkdir -p build/checks
	@status=0; $(call run_checks,$(ID_CHECKS),$(MAKE),) exit $$status

checks_1.1c:
	@mkdir -p build/checks
	@status=0; $(call run_checks,$(DERIVED_CHECKS),$(COMPACT_MAKE),compact_) \
	scripts/run_check.sh compact_utilization build/checks/compact_utilization.log $(MAKE) --no-print-directory compact_utilization || status=1; \
	exit $$status

checks_1.1-133:
	@mkdir -p build/checks
	@status=0; $(call run_checks,$(DERIVED_CHECKS),$(SPEED_MAKE),speed_) \
	scripts/run_check.sh speed_utilization build/checks/speed_utilization.log $(MAKE) --no-print-directory speed_utilization || status=1; \
	exit $$status

# Each release alone: its build, its sign-off run and its project checks
release_1.0:
	$(MAKE) --no-print-directory finish handoff sources
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory checks_1.0 || status=1; exit $$status

release_1.1: id_copy
	$(MAKE) --no-print-directory id_synth id_eco id_handoff
	signoff run signoff/$(DESIGN)_id.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory checks_1.1 || status=1; exit $$status

release_1.1c: id_copy
	$(MAKE) --no-print-directory compact_build
	signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory checks_1.1c || status=1; exit $$status

release_1.1-133: speed_copy
	$(MAKE) --no-print-directory speed_build
	signoff run signoff/$(DESIGN)_133.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory checks_1.1-133 || status=1; exit $$status

# build_in_background NAME, TARGET: runs TARGET and leaves its exit status in build/checks/NAME.status
define build_in_background
($(MAKE) --no-print-directory $(2) > build/checks/$(1).log 2>&1; echo $$? > build/checks/$(1).status) &
endef

# wait_for NAME: waits for a background step's status file
define wait_for
while [ ! -f build/checks/$(1).status ]; do sleep 20; done
endef

signoff: id_copy speed_copy
	@mkdir -p build/checks
	@rm -f build/checks/*.status build/checks/signoff*.log
	@status=0; \
	$(call build_in_background,compact_build,compact_build) \
	$(call build_in_background,speed_build,speed_build) \
	if ! $(MAKE) --no-print-directory finish handoff sources > build/checks/flow_build.log 2>&1; then \
	  echo "FAIL  release 1.0 was not built (log build/checks/flow_build.log)"; \
	  tail -5 build/checks/flow_build.log; \
	  status=1; \
	fi; \
	(signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/checks/signoff.log 2>&1; \
	  echo $$? > build/checks/signoff.status) & \
	if $(MAKE) --no-print-directory id_synth id_eco id_handoff > build/checks/id_build.log 2>&1; then \
	  (signoff run signoff/$(DESIGN)_id.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/checks/signoff_id.log 2>&1; \
	    echo $$? > build/checks/signoff_id.status) & \
	else \
	  echo "FAIL  the ECO of release 1.1 was not built (log build/checks/id_build.log)"; \
	  tail -5 build/checks/id_build.log; \
	  status=1; \
	fi; \
	$(call wait_for,compact_build); \
	if [ "$$(cat build/checks/compact_build.status)" = 0 ]; then \
	  (signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/checks/signoff_compact.log 2>&1; \
	    echo $$? > build/checks/signoff_compact.status) & \
	else \
	  echo "FAIL  the compact was not built (log build/checks/compact_build.log)"; \
	  tail -5 build/checks/compact_build.log; \
	  status=1; \
	fi; \
	$(call wait_for,speed_build); \
	$(call wait_for,signoff); \
	if [ "$$(cat build/checks/speed_build.status)" = 0 ]; then \
	  signoff run signoff/$(DESIGN)_133.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/checks/signoff_133.log 2>&1; \
	  echo $$? > build/checks/signoff_133.status; \
	else \
	  echo "FAIL  the speed grade was not built (log build/checks/speed_build.log)"; \
	  tail -5 build/checks/speed_build.log; \
	  status=1; \
	fi; \
	wait; \
	for run in signoff signoff_id signoff_compact signoff_133; do \
	  test -f build/checks/$$run.log && cat build/checks/$$run.log; \
	  test "$$(cat build/checks/$$run.status 2>/dev/null)" = 0 || status=1; \
	done; \
	for set in 1.0 1.1 1.1c 1.1-133; do \
	  ($(MAKE) --no-print-directory checks_$$set > build/checks/checks_$$set.log 2>&1; \
	    echo $$? > build/checks/checks_$$set.status) & \
	done; \
	wait; \
	for set in 1.0 1.1 1.1c 1.1-133; do \
	  cat build/checks/checks_$$set.log; \
	  test "$$(cat build/checks/checks_$$set.status)" = 0 || status=1; \
	done; \
	exit $$status

# METAL-ONLY TRIAL
# The release bits of the 1.1 database are wired to release 1.2 on a copy,
# and sign-off's frozen check holds the copy's base layers to the 1.1 database.
# The copy is a trial and never a release.
ID_TRIAL := $(ID_DIR)/metal_trial

.PHONY: id_metal_trial

id_metal_trial: $(ID_FLOW)/final/$(DESIGN).odb
	@mkdir -p $(ID_TRIAL)/final
	START_DB=$< FLOW_DIR=$(ID_TRIAL) RELEASE_MAJOR=1 RELEASE_MINOR=2 \
	  $(OPENROAD_RUN) -log $(ID_TRIAL)/final/trial.log eco/id_register/metal_trial.tcl
	@grep "^METAL" $(ID_TRIAL)/final/trial.log
	signoff run signoff/$(DESIGN)_id_metal.toml -j $(THREADS) --only frozen --out build/signoff/id_metal_trial
