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

# Settings that only some levels give. They are exported to the stage
# scripts, so a make for one level would hand them to a sub-make for the
# other through the environment: each starts from its default here, and
# the level's file sets its own.
ABC_DELAY_PS         :=
HOLD_CELLS           :=
CTS_CLUSTER_SIZE     :=
CTS_CLUSTER_DIAMETER :=
CTS_DUMMY_LOADS      :=
CTS_GATE_FANOUT      :=
CTS_GATE_BUFFER      :=
CTS_GATE_LEVELS      := 2
CTS_GATE_CELL        := ICGx4_ASAP7_75t_R
FLOP_RVT_MARGIN      :=
CORE_SIZE            :=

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
export CELL_LIBS DFF_LIB MACRO_LIBS DONT_USE TIE_HI TIE_LO DRIVER_CELL ABC_LOAD_FF ABC_DELAY_PS CLOCK_PERIOD_PS
export TECH_LEF CELL_LEFS MACRO_LEFS SITE TRACKS_TCL RC_TCL TAP_CELL SCAN_FROM SCAN_TO SCAN_EXCLUDE
export CORE_SIZE CORE_UTILIZATION UTILIZATION_TOL BACKEND_ROOM_PCT PLACE_GROWTH_PCT CORE_ASPECT CORE_MARGIN ROUTING_LAYERS SIGNAL_LAYERS
export LANES MACRO_ORIENT MACRO_COLUMN_Y MACRO_HALO HOLD_PINS_BUFFERS HOLD_BAND_DENSITY
export PIN_LAYER PIN_LENGTH PINS_NORTH PINS_SOUTH
export TAP_DISTANCE STRAPS_PER_LANE STRAP_M6_PITCH MACRO_STRAP_PITCH MACRO_STRAP_WIDTH PLACE_DENSITY SLVT_LIMIT_PCT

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
VARS_synth   := DESIGN VT_LIST DONT_USE ABC_LOAD_FF ABC_DELAY_PS CLOCK_PERIOD_PS TIE_HI TIE_LO DRIVER_CELL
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
VARS_floorplan   := CORE_SIZE CORE_UTILIZATION PLACE_GROWTH_PCT CORE_ASPECT CORE_MARGIN LANES SIGNAL_LAYERS SCAN_FROM SCAN_TO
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
VARS_pdn   := TAP_CELL TAP_DISTANCE MACRO_HALO LANES STRAPS_PER_LANE STRAP_M6_PITCH MACRO_STRAP_PITCH MACRO_STRAP_WIDTH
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

INPUTS_place := $(STAGE_DIR)/3_1_gplace.odb flow/common/place.tcl flow/common/fanout_tree.tcl flow/common/census.tcl flow/common/timing.tcl $(SDC_FILES) $(LOAD_INPUTS)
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

# SLVT share of the placed levels and of the whole design
.PHONY: slvt-share
slvt-share:
	$(ODB_PYTHON) scripts/slvt_share.py --partition build/adm_quad/3_place.odb --top build/calpe_adm/3_placed.odb

# ===========================================================================
# Landing checks
# ===========================================================================

# The model's tests, the four-state reset check and its planted fault,
# sign-off's function checks with coverage and mutants at both levels, the
# partition's flow to placement with its checks, and sign-off's early checks
# on the placed partition and the synthesized top.
CHECK_DIR    := build/check
SIGNOFF_JOBS ?= 12

.PHONY: check
check:
	$(PYTHON) -m pytest -q model scripts/test_view_margins.py scripts/test_release_manifest.py scripts/test_power_breakdown.py
	$(PYTHON) scripts/four_state_check.py
	$(PYTHON) scripts/four_state_check.py --plant
	signoff run signoff/calpe_adm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_DIR)/calpe_adm
	signoff run signoff/adm_quad.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_DIR)/adm_quad
	$(MAKE) DESIGN=adm_quad ci
	signoff run signoff/adm_quad.toml --early build/adm_quad/3_place.odb -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/adm_quad_early
	$(MAKE) DESIGN=calpe_adm QUAD_STAGE=place quad-views synth
	signoff run signoff/calpe_adm.toml --early build/calpe_adm/1_synth.v -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/calpe_adm_early

-include flow/calpe_adm/rules.mk

# ===========================================================================
# Back end: scan stitching, clock tree, routing and GDS
# ===========================================================================

# Every back-end stage runs on six threads, whatever NUM_CORES says, and
# detailed routing on ROUTE_CORES, which a level may raise.
BACKEND_CORES   := 6
BACKEND         := NUM_CORES=$(BACKEND_CORES) openroad -no_init -no_splash -exit -threads $(BACKEND_CORES)
ROUTE_CORES     ?= $(BACKEND_CORES)
FAST_CELL_LIBS  := $(subst _$(CORNER)_,_FF_,$(CELL_LIBS))
BACKEND_INPUTS  := flow/common/corners.tcl flow/common/slack.tcl flow/common/census.tcl $(SDC_FILES) \
                   $(CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS)

SCAN_SEGMENTS   ?= 4
SCAN_BAND       ?= 2.16
CLOCK_PORT      ?= clk
CLOCK_LAYERS    ?= M4 M6
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_$(PRIMARY_TAG)
CTS_BUFFERS     ?= BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12_ASAP7_75t_$(PRIMARY_TAG)
HOLD_MARGIN     ?= 15
ECO_SETUP_MARGIN ?= 5
ROUTE_ADJUST    ?= 0.25
FILL_CELLS      ?= $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
GDS_FILES       := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH    := $(PLATFORM_COPY)/klayout.lyt

export FAST_CELL_LIBS SCAN_SEGMENTS SCAN_BAND CLOCK_PORT CLOCK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_LEVELS CTS_GATE_CELL
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DUMMY_LOADS CTS_GATE_FANOUT CTS_GATE_BUFFER MEMORY_BUFFER_CLEARANCE
export HOLD_MARGIN HOLD_CELLS ROUTE_ADJUST FILL_CELLS ECO_SETUP_MARGIN FLOP_RVT_MARGIN

.PHONY: stitch cts global-route route eco route-eco finish gds scandef backend

# The top has stitching and clock tree stages of its own (flow/calpe_adm).
ifneq ($(DESIGN),calpe_adm)

# Scan segments
INPUTS_stitch := $(STAGE_DIR)/3_place.odb scripts/stitch_scan.py
VARS_stitch   := SCAN_TO SCAN_SEGMENTS SCAN_BAND DRIVER_CELL
$(STAMP_DIR)/stitch.sha: | $(STAGE_DIR)/3_place.odb

$(STAGE_DIR)/4_1_scan.odb: $(STAMP_DIR)/stitch.sha
	$(ODB_PYTHON) scripts/stitch_scan.py $(STAGE_DIR)/3_place.odb $@ 2>&1 | tee $(LOG_DIR)/4_1_scan.log

# Clock tree and repair at both corners
INPUTS_cts := $(STAGE_DIR)/4_1_scan.odb flow/common/cts.tcl $(BACKEND_INPUTS)
VARS_cts   := MEMORY_BUFFER_CLEARANCE CTS_GATE_FANOUT CTS_GATE_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DUMMY_LOADS HOLD_CELLS CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_LEVELS CTS_GATE_CELL HOLD_MARGIN CLOCK_LAYERS SIGNAL_LAYERS SDC_FILE DONT_USE
$(STAMP_DIR)/cts.sha: | $(STAGE_DIR)/4_1_scan.odb $(FAST_CELL_LIBS)

$(STAGE_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(BACKEND) flow/common/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

endif

# Global route (the top has its own)
ifneq ($(DESIGN),calpe_adm)
INPUTS_grt := $(STAGE_DIR)/4_cts.odb flow/common/global_route.tcl $(BACKEND_INPUTS)
VARS_grt   := HOLD_CELLS HOLD_MARGIN ROUTE_ADJUST CLOCK_LAYERS SIGNAL_LAYERS SDC_FILE
$(STAMP_DIR)/grt.sha: | $(STAGE_DIR)/4_cts.odb

$(STAGE_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sha
	$(BACKEND) flow/common/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log
endif

# Detailed route
INPUTS_route := $(STAGE_DIR)/5_1_grt.odb flow/common/route.tcl $(BACKEND_INPUTS)
VARS_route   := SIGNAL_LAYERS
$(STAMP_DIR)/route.sha: | $(STAGE_DIR)/5_1_grt.odb

$(STAGE_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) flow/common/route.tcl \
	    2>&1 | tee $(LOG_DIR)/5_2_route.log

# Timing ECO on extracted parasitics
ECO_TCL    ?= flow/common/eco.tcl
INPUTS_eco := $(STAGE_DIR)/5_route.odb $(ECO_TCL) scripts/apply_swaps.py $(BACKEND_INPUTS)
VARS_eco   := ECO_SETUP_MARGIN FLOP_RVT_MARGIN
$(STAMP_DIR)/eco.sha: | $(STAGE_DIR)/5_route.odb

$(STAGE_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sha
	$(BACKEND) $(ECO_TCL) 2>&1 | tee $(LOG_DIR)/5_3_eco.log
	$(ODB_PYTHON) scripts/apply_swaps.py $(STAGE_DIR)/5_route.odb $(STAGE_DIR)/5_3_eco_swaps.txt $@ \
	    2>&1 | tee -a $(LOG_DIR)/5_3_eco.log

# Hold and setup ECO after routing, with new and resized cells routed
# incrementally on the swapped database
ECO_HOLD_MARGIN  ?= 5
export ECO_HOLD_MARGIN
ECO_CLOCK_TCL    ?=
export ECO_CLOCK_TCL
INPUTS_route_eco := $(STAGE_DIR)/5_3_eco.odb $(STAGE_DIR)/5_3_eco_before.spef flow/common/route_eco.tcl \
                    $(ECO_CLOCK_TCL) $(BACKEND_INPUTS)
VARS_route_eco   := HOLD_CELLS ECO_HOLD_MARGIN SIGNAL_LAYERS
$(STAMP_DIR)/route_eco.sha: | $(STAGE_DIR)/5_3_eco.odb

$(STAGE_DIR)/5_4_route_eco.odb: $(STAMP_DIR)/route_eco.sha
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) flow/common/route_eco.tcl \
	    2>&1 | tee $(LOG_DIR)/5_4_route_eco.log

# Fill, final database and netlist
FINISH_DB     ?= 5_4_route_eco.odb
export FINISH_DB
INPUTS_finish := $(STAGE_DIR)/$(FINISH_DB) flow/common/finish.tcl $(BACKEND_INPUTS)
VARS_finish   := FILL_CELLS FINISH_DB
$(STAMP_DIR)/finish.sha: | $(STAGE_DIR)/$(FINISH_DB)

$(STAGE_DIR)/6_final.odb: $(STAMP_DIR)/finish.sha
	$(BACKEND) flow/common/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

$(STAGE_DIR)/6_final.def: $(STAGE_DIR)/6_final.odb

# The .lyt names its LEFs relative to the DEF's folder, so the run-time
# copy is written for build/DESIGN. The memories have no layout and stay
# empty cells.
$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(STAGE_DIR) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# finish.tcl writes the DEF beside the database, and make does not look at
# the DEF's time again after its rule without a recipe, so the GDS also
# names the database.
$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.def $(KLAYOUT_TECH) $(GDS_FILES)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(STAGE_DIR)/6_final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_gds.log

ifneq ($(DESIGN),calpe_adm)
$(STAGE_DIR)/$(DESIGN).scandef: $(STAGE_DIR)/6_final.odb scripts/write_scandef.py
	$(ODB_PYTHON) scripts/write_scandef.py $< $@ 2>&1 | tee $(LOG_DIR)/6_scandef.log
endif

stitch: $(STAGE_DIR)/4_1_scan.odb
cts: $(STAGE_DIR)/4_cts.odb
global-route: $(STAGE_DIR)/5_1_grt.odb
route: $(STAGE_DIR)/5_route.odb
eco: $(STAGE_DIR)/5_3_eco.odb
route-eco: $(STAGE_DIR)/5_4_route_eco.odb
finish: $(STAGE_DIR)/6_final.odb
gds: $(STAGE_DIR)/6_final.gds
scandef: $(STAGE_DIR)/$(DESIGN).scandef
backend: gds scandef

-include flow/calpe_adm/backend.mk
include flow/own_checks.mk
include flow/scan_sim.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/scan_proof.mk
include flow/picture.mk
include flow/release.mk
include flow/power_vcd.mk

# A Tcl script of one's own in the flow's environment, for inspection
# ===========================================================================
# Power estimate of a stage database
# ===========================================================================

# flow/common/power_estimate.tcl: typical corner, estimated or extracted
# wires, activity from the workload VCD of make power-vcd where it exists.
# For comparing attempts before detailed routing; sign-off's power check
# gives the figures.
TYPICAL_CELL_LIBS := $(subst _$(CORNER)_,_TT_,$(CELL_LIBS))
POWER_DB    ?= $(STAGE_DIR)/4_cts.odb
POWER_SPEF  ?=
POWER_VCD   ?= $(wildcard $(STAGE_DIR)/workload.vcd)
POWER_SCOPE ?= calpe_tb/dut/u_quad0
POWER_OUT   ?= $(basename $(POWER_DB))_power.txt
export TYPICAL_CELL_LIBS POWER_DB POWER_SPEF POWER_VCD POWER_SCOPE POWER_OUT

.PHONY: power-estimate
power-estimate: $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
	$(OPENROAD) flow/common/power_estimate.tcl 2>&1 | tail -60

# flow/common/memory_buffer_spacing.tcl: each memory clock buffer's nearest
# other clock cell and the clock cells' power within SPACING_RADIUS um, on
# the final database and its SPEF unless POWER_DB and POWER_SPEF are given.
SPACING_RADIUS ?= 5
SPACING_OUT    ?= $(REPORT_DIR)/memory_buffer_spacing.txt
export SPACING_RADIUS SPACING_OUT

.PHONY: memory-buffer-spacing
memory-buffer-spacing: $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
	@test -f "$(POWER_DB)" || (echo "memory-buffer-spacing: $(POWER_DB) is missing"; exit 1)
	$(OPENROAD) flow/common/memory_buffer_spacing.tcl 2>&1 | tail -20

.PHONY: run-tcl
run-tcl:
	$(OPENROAD) $(TCL)
