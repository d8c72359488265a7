# ---------------------------------------------------------------------------
# Makefile  Calpe-ADM implementation flow
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

DESIGN      ?= adm_quad
NUM_CORES   ?= 8
PYTHON      ?= python3

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow tree that holds the ASAP7 platform)
endif

include flow/$(DESIGN).mk
include flow/common/platform.mk

DESIGN_JSON ?= designs/$(DESIGN).json
RTL_FILES   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES   ?= $(wildcard constraints/$(DESIGN)_*.sdc)

STAGE_DIR   := build/$(DESIGN)
REPORT_DIR  := $(STAGE_DIR)/reports
LOG_DIR     := $(STAGE_DIR)/logs
STAMP_DIR   := $(STAGE_DIR)/stamps

OPENROAD    := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ODB_PYTHON  := openroad -no_splash -exit -python
STAMP        = $(PYTHON) scripts/stamp.py $@ $(foreach var,$(VARS_$*),--var '$(var)=$($(var))')

export DESIGN NUM_CORES STAGE_DIR REPORT_DIR RTL_FILES SDC_FILE SCAN_ENABLE MACROS
export CELL_LIBS DFF_LIB MACRO_LIBS DONT_USE TIE_HI TIE_LO DRIVER_CELL ABC_LOAD_FF CLOCK_PERIOD_PS
export TECH_LEF CELL_LEFS MACRO_LEFS SITE TRACKS_TCL RC_TCL TAP_CELL SCAN_FROM SCAN_TO SCAN_EXCLUDE
export CORE_UTILIZATION UTILIZATION_TOL PLACE_GROWTH_PCT CORE_ASPECT CORE_MARGIN ROUTING_LAYERS SIGNAL_LAYERS
export LANES MACRO_ORIENT MACRO_COLUMN_Y MACRO_HALO HOLD_PINS_BUFFERS HOLD_BAND_DENSITY
export PIN_LAYER PIN_LENGTH PINS_NORTH PINS_SOUTH
export TAP_DISTANCE STRAPS_PER_LANE STRAP_M6_PITCH MACRO_STRAP_PITCH PLACE_DENSITY SLVT_LIMIT_PCT

.PHONY: all synth floorplan place picture summary ci check-floorplan check-floorplan-selftest clean-design FORCE
all: summary

# ===========================================================================
# Run-time copies of the kit
# ===========================================================================

$(PLATFORM_COPY)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(PLATFORM_COPY)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ===========================================================================
# Content stamps
# ===========================================================================

# A stage reruns when the hash of its inputs changes, never on file times
# alone, because a fresh checkout gives every source a new time.
$(STAMP_DIR)/%.sha: FORCE
	@$(STAMP) $(INPUTS_$*)

LOAD_INPUTS := flow/common/load.tcl $(CELL_LIBS) $(MACRO_LIBS)

# ===========================================================================
# Synthesis
# ===========================================================================

INPUTS_synth := $(RTL_FILES) flow/common/synth.tcl $(CELL_LIBS) $(MACRO_LIBS)
VARS_synth   := DESIGN VT_LIST DONT_USE ABC_LOAD_FF CLOCK_PERIOD_PS TIE_HI TIE_LO DRIVER_CELL
$(STAMP_DIR)/synth.sha: | $(CELL_LIBS) $(MACRO_LIBS)

$(STAGE_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/1_synth.log -c flow/common/synth.tcl
	$(PYTHON) scripts/count_cells.py --netlist $@ --stage synthesis --macros $(MACROS) \
	    --slvt-limit $(SLVT_LIMIT_PCT) | tee $(REPORT_DIR)/1_synth_cells.txt

synth: $(STAGE_DIR)/1_synth.v

# ===========================================================================
# Floorplan
# ===========================================================================

INPUTS_floorplan := $(STAGE_DIR)/1_synth.v flow/common/floorplan.tcl $(LOAD_INPUTS)
VARS_floorplan   := CORE_UTILIZATION PLACE_GROWTH_PCT CORE_ASPECT CORE_MARGIN LANES SIGNAL_LAYERS SCAN_FROM SCAN_TO
$(STAMP_DIR)/floorplan.sha: | $(STAGE_DIR)/1_synth.v

$(STAGE_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(OPENROAD) flow/common/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log

INPUTS_scan := $(STAGE_DIR)/2_1_floorplan.odb scripts/swap_scan_flops.py
VARS_scan   := SCAN_FROM SCAN_TO SCAN_EXCLUDE
$(STAMP_DIR)/scan.sha: | $(STAGE_DIR)/2_1_floorplan.odb

$(STAGE_DIR)/2_2_scan.odb: $(STAMP_DIR)/scan.sha
	$(ODB_PYTHON) scripts/swap_scan_flops.py $(STAGE_DIR)/2_1_floorplan.odb $@ 2>&1 | tee $(LOG_DIR)/2_2_scan.log

INPUTS_macros := $(STAGE_DIR)/2_2_scan.odb scripts/place_macros.py
VARS_macros   := LANES MACRO_ORIENT MACRO_COLUMN_Y MACRO_HALO HOLD_PINS_BUFFERS HOLD_BAND_DENSITY
$(STAMP_DIR)/macros.sha: | $(STAGE_DIR)/2_2_scan.odb

$(STAGE_DIR)/2_3_macros.odb: $(STAMP_DIR)/macros.sha
	$(ODB_PYTHON) scripts/place_macros.py $(STAGE_DIR)/2_2_scan.odb $@ 2>&1 | tee $(LOG_DIR)/2_3_macros.log

INPUTS_pdn := $(STAGE_DIR)/2_3_macros.odb flow/common/pdn.tcl $(LOAD_INPUTS)
VARS_pdn   := TAP_CELL TAP_DISTANCE MACRO_HALO LANES STRAPS_PER_LANE STRAP_M6_PITCH MACRO_STRAP_PITCH
$(STAMP_DIR)/pdn.sha: | $(STAGE_DIR)/2_3_macros.odb

$(STAGE_DIR)/2_4_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(OPENROAD) flow/common/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_4_pdn.log

INPUTS_pins := $(STAGE_DIR)/2_4_pdn.odb scripts/place_pins.py
VARS_pins   := PIN_LAYER PIN_LENGTH PINS_NORTH PINS_SOUTH
$(STAMP_DIR)/pins.sha: | $(STAGE_DIR)/2_4_pdn.odb

$(STAGE_DIR)/2_floorplan.odb: $(STAMP_DIR)/pins.sha
	$(ODB_PYTHON) scripts/place_pins.py $(STAGE_DIR)/2_4_pdn.odb $@ 2>&1 | tee $(LOG_DIR)/2_5_pins.log

floorplan: $(STAGE_DIR)/2_floorplan.odb

# ===========================================================================
# Placement
# ===========================================================================

INPUTS_gplace := $(STAGE_DIR)/2_floorplan.odb flow/common/global_place.tcl flow/common/timing.tcl $(SDC_FILES) $(LOAD_INPUTS)
VARS_gplace   := PLACE_DENSITY SIGNAL_LAYERS SDC_FILE
$(STAMP_DIR)/gplace.sha: | $(STAGE_DIR)/2_floorplan.odb

$(STAGE_DIR)/3_1_gplace.odb: $(STAMP_DIR)/gplace.sha
	$(OPENROAD) flow/common/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_gplace.log

INPUTS_place := $(STAGE_DIR)/3_1_gplace.odb flow/common/place.tcl flow/common/census.tcl flow/common/timing.tcl $(SDC_FILES) $(LOAD_INPUTS)
VARS_place   := SIGNAL_LAYERS SCAN_ENABLE SDC_FILE
$(STAMP_DIR)/place.sha: | $(STAGE_DIR)/3_1_gplace.odb

$(STAGE_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	$(OPENROAD) flow/common/place.tcl 2>&1 | tee $(LOG_DIR)/3_2_place.log

place: $(STAGE_DIR)/3_place.odb

# ===========================================================================
# Picture and summary
# ===========================================================================

$(STAGE_DIR)/placed.png: $(STAGE_DIR)/3_place.odb scripts/draw_layout.py
	$(ODB_PYTHON) scripts/draw_layout.py $< $@

$(STAGE_DIR)/summary.txt: $(STAGE_DIR)/3_place.odb $(STAGE_DIR)/placed.png
	cat $(REPORT_DIR)/1_synth_cells.txt $(REPORT_DIR)/3_place_summary.txt | tee $@

picture: $(STAGE_DIR)/placed.png
summary: $(STAGE_DIR)/summary.txt

# ===========================================================================
# Checks
# ===========================================================================

CHECK_ARGS = --settings flow/$(DESIGN).mk

check-floorplan: $(STAGE_DIR)/3_place.odb
	$(ODB_PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --odb $<

check-floorplan-selftest: $(STAGE_DIR)/3_place.odb
	$(ODB_PYTHON) scripts/check_floorplan_selftest.py --odb $< $(CHECK_ARGS)

# Synthesis through placement, with the checks that stop a landing.
ci: $(STAGE_DIR)/3_place.odb
	$(OPENROAD) flow/common/ci_checks.tcl 2>&1 | tee $(LOG_DIR)/ci_checks.log
	$(ODB_PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --odb $<
	$(ODB_PYTHON) scripts/check_floorplan_selftest.py --odb $< $(CHECK_ARGS)

clean-design:
	rm -rf $(STAGE_DIR)

# ===========================================================================
# Landing checks
# ===========================================================================

# The model's tests, sign-off's function checks with mutants at both levels,
# the partition's flow to placement with its checks, and sign-off's early
# checks on the placed partition and the synthesized top.
CHECK_DIR    := build/check
SIGNOFF_JOBS ?= 12

.PHONY: check
check:
	$(PYTHON) -m pytest -q model
	signoff run signoff/calpe_adm.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/calpe_adm
	signoff run signoff/adm_quad.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/adm_quad
	$(MAKE) DESIGN=adm_quad ci
	signoff run signoff/adm_quad.toml --early build/adm_quad/3_place.odb -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/adm_quad_early
	$(MAKE) DESIGN=calpe_adm quad-views synth
	signoff run signoff/calpe_adm.toml --early build/calpe_adm/1_synth.v -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/calpe_adm_early

-include flow/calpe_adm/rules.mk
