# ---------------------------------------------------------------------------
# rules.mk  Top-level stages of calpe_adm
# ---------------------------------------------------------------------------

# ===========================================================================
# Partition views
# ===========================================================================

# Each view of the partition is written in a session with one
# corner, because with several corners loaded every view gets the slow
# clock-to-output. The abstract comes from the slow session.
QUAD_CORNERS   := slow typical fast
corner_tag_slow    := SS
corner_tag_typical := TT
corner_tag_fast    := FF
corner_libs     = $(foreach vt,$(VT_LIST),$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
                  OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120 SEQ_$(vt)_$(1)_nldm_220123, \
                  $(PLATFORM_COPY)/lib/asap7sc7p5t_$(group).lib))
QUAD_MEMORIES  := fakeregfile_32x46 fakeram_32x46
QUAD_VIEW_DIR  := build/adm_quad/views
# Pins whose own paths are long keep a tighter slew limit in the views
VIEW_PIN_SLEW  := rst 60

# The top's back end reads views of the routed partition with its
# extracted parasitics and clock tree. The landing checks, which take the
# partition only to placement, set QUAD_STAGE to place.
QUAD_STAGE     ?= final
ifeq ($(QUAD_STAGE),place)
QUAD_SOURCE    := build/adm_quad/3_place.odb
QUAD_SPEF      :=
else
QUAD_SOURCE    := build/adm_quad/6_final.odb
QUAD_SPEF      := build/adm_quad/6_final.spef
endif

.SECONDEXPANSION:
.PHONY: quad-views
quad-views: $(QUAD_VIEW_DIR)/adm_quad.lef $(foreach corner,$(QUAD_CORNERS),$(QUAD_VIEW_DIR)/adm_quad_$(corner).lib)

$(QUAD_VIEW_DIR)/adm_quad.lef: $(QUAD_VIEW_DIR)/adm_quad_slow.lib

$(QUAD_VIEW_DIR)/adm_quad_%.lib: $(QUAD_SOURCE) flow/calpe_adm/quad_views.tcl flow/common/view_margins.tcl scripts/view_margins.py constraints/adm_quad_func.sdc \
                                 constraints/adm_quad_ports.sdc | $$(call corner_libs,$$(corner_tag_$$*)) \
                                 $(foreach memory,$(QUAD_MEMORIES),$(PLATFORM_COPY)/lib/$(memory).lib)
	@mkdir -p $(@D) build/adm_quad/logs
	QUAD_SOURCE=$(QUAD_SOURCE) QUAD_SPEF=$(QUAD_SPEF) QUAD_VIEW_DIR=$(@D) QUAD_CORNER=$* VIEW_PIN_SLEW="$(VIEW_PIN_SLEW)" \
	CELL_LIBS="$(call corner_libs,$(corner_tag_$*))" \
	MACRO_LEFS="$(foreach memory,$(QUAD_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
	MACRO_LIBS="$(foreach memory,$(QUAD_MEMORIES),$(PLATFORM_COPY)/lib/$(memory).lib)" \
	$(OPENROAD) flow/calpe_adm/quad_views.tcl 2>&1 | tee build/adm_quad/logs/views_$*.log

ifeq ($(DESIGN),calpe_adm)

# ===========================================================================
# Settings
# ===========================================================================

# The partition is the top's only macro.
MACRO_LEFS    = $(QUAD_LEF)
MACRO_LIBS    = $(QUAD_LIB)
# Synthesis reads the view for the partition's ports alone, so its RTL
# ports decide a new run, not the view's timing.
INPUTS_synth += rtl/adm_quad.sv
$(STAMP_DIR)/synth.sha: | $(QUAD_LIB) $(QUAD_LEF)

TOP_LOAD_INPUTS := flow/common/load.tcl $(CELL_LIBS) $(QUAD_LEF) $(QUAD_LIB)

export PARTITION PARTITION_COUNT MACRO_GRID ROW_HEIGHT CHANNEL_WIDTH CHANNEL_LIMIT SOUTH_STRIP
export NORTH_STRIP NORTH_HALO WEST_MARGIN EAST_MARGIN CORE_MARGIN PARTITION_HALO SPINE_SPAN CLOCK_SPAN
export PIN_LENGTH NORTH_PIN_LAYER NORTH_PIN_STEP SOUTH_PIN_LAYER SOUTH_PIN_STEP WEST_PIN_LAYER WEST_PIN_STEP
export PINS_NORTH PINS_WEST PINS_SOUTH
export TAP_DISTANCE BUMP_PITCH BUMP_PAD STRAP_M5_PITCH STRAP_M6_PITCH STRAP_M7_PITCH STRAP_M7_WIDTH
export STRAP_M8_WIDTH STRAP_M8_PITCH STRAP_M9_WIDTH STRAP_M9_PITCH PLACE_DENSITY
export COUNTER_MACRO_MW PROFILE_MACRO_MW PARTITION_CELL_MW TOP_CELL_MW

# The partition's own stages run under DESIGN=adm_quad, so plain make at
# the top goes as far as its placement.
.DEFAULT_GOAL := top-place
.PHONY: top-floorplan top-place top-picture top-ir top-check

# ===========================================================================
# Floorplan
# ===========================================================================

INPUTS_top_link := $(STAGE_DIR)/1_synth.v flow/calpe_adm/link.tcl $(TOP_LOAD_INPUTS)
$(STAMP_DIR)/top_link.sha: | $(STAGE_DIR)/1_synth.v

$(STAGE_DIR)/2_1_linked.odb: $(STAMP_DIR)/top_link.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/calpe_adm/link.tcl 2>&1 | tee $(LOG_DIR)/2_1_linked.log

INPUTS_top_outline := $(STAGE_DIR)/2_1_linked.odb scripts/top_floorplan.py
VARS_top_outline   := MACRO_GRID ROW_HEIGHT CHANNEL_WIDTH SOUTH_STRIP NORTH_STRIP NORTH_HALO WEST_MARGIN \
                      EAST_MARGIN CORE_MARGIN PARTITION_HALO SPINE_SPAN CLOCK_SPAN SIGNAL_LAYERS
$(STAMP_DIR)/top_outline.sha: | $(STAGE_DIR)/2_1_linked.odb

$(STAGE_DIR)/2_2_outline.odb: $(STAMP_DIR)/top_outline.sha
	$(ODB_PYTHON) scripts/top_floorplan.py $(STAGE_DIR)/2_1_linked.odb $@ 2>&1 | tee $(LOG_DIR)/2_2_outline.log

INPUTS_top_pins := $(STAGE_DIR)/2_2_outline.odb scripts/top_pins.py
VARS_top_pins   := PIN_LENGTH NORTH_PIN_LAYER NORTH_PIN_STEP SOUTH_PIN_LAYER SOUTH_PIN_STEP WEST_PIN_LAYER \
                   WEST_PIN_STEP PINS_NORTH PINS_WEST PINS_SOUTH
$(STAMP_DIR)/top_pins.sha: | $(STAGE_DIR)/2_2_outline.odb

$(STAGE_DIR)/2_3_pins.odb: $(STAMP_DIR)/top_pins.sha
	$(ODB_PYTHON) scripts/top_pins.py $(STAGE_DIR)/2_2_outline.odb $@ 2>&1 | tee $(LOG_DIR)/2_3_pins.log

INPUTS_top_grid := $(STAGE_DIR)/2_3_pins.odb flow/calpe_adm/pdn.tcl $(TOP_LOAD_INPUTS)
VARS_top_grid   := TAP_DISTANCE BUMP_PITCH BUMP_PAD STRAP_M5_PITCH STRAP_M6_PITCH STRAP_M7_PITCH \
                   STRAP_M7_WIDTH STRAP_M8_WIDTH STRAP_M8_PITCH STRAP_M9_WIDTH STRAP_M9_PITCH
$(STAMP_DIR)/top_grid.sha: | $(STAGE_DIR)/2_3_pins.odb

$(STAGE_DIR)/2_4_grid.odb: $(STAMP_DIR)/top_grid.sha
	$(OPENROAD) flow/calpe_adm/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_4_grid.log

top-floorplan: $(STAGE_DIR)/2_4_grid.odb

# ===========================================================================
# Placement
# ===========================================================================

INPUTS_top_gplace := $(STAGE_DIR)/2_4_grid.odb flow/calpe_adm/global_place.tcl $(SDC_FILES) $(TOP_LOAD_INPUTS)
VARS_top_gplace   := PLACE_DENSITY
$(STAMP_DIR)/top_gplace.sha: | $(STAGE_DIR)/2_4_grid.odb

$(STAGE_DIR)/3_1_global.odb: $(STAMP_DIR)/top_gplace.sha
	$(OPENROAD) flow/calpe_adm/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global.log

# The flops take their scan twins after global placement, since the enable
# that reaches every one of them would otherwise draw them together.
INPUTS_top_scan := $(STAGE_DIR)/3_1_global.odb scripts/swap_scan_flops.py
VARS_top_scan   := SCAN_FROM SCAN_TO SCAN_EXCLUDE SCAN_NET
$(STAMP_DIR)/top_scan.sha: | $(STAGE_DIR)/3_1_global.odb

$(STAGE_DIR)/3_2_scan.odb: $(STAMP_DIR)/top_scan.sha
	SCAN_NET=$(SCAN_NET) $(ODB_PYTHON) scripts/swap_scan_flops.py $(STAGE_DIR)/3_1_global.odb $@ 2>&1 | tee $(LOG_DIR)/3_2_scan.log

INPUTS_top_place := $(STAGE_DIR)/3_2_scan.odb flow/calpe_adm/place.tcl flow/calpe_adm/port_buffers.tcl flow/common/fanout_tree.tcl $(SDC_FILES) $(TOP_LOAD_INPUTS)
VARS_top_place   := PLACE_DENSITY
$(STAMP_DIR)/top_place.sha: | $(STAGE_DIR)/3_2_scan.odb

$(STAGE_DIR)/3_placed.odb: $(STAMP_DIR)/top_place.sha
	$(OPENROAD) flow/calpe_adm/place.tcl 2>&1 | tee $(LOG_DIR)/3_placed.log

top-place: $(STAGE_DIR)/3_placed.odb

top-picture: $(STAGE_DIR)/3_placed.odb scripts/draw_layout.py
	$(ODB_PYTHON) scripts/draw_layout.py $< $(STAGE_DIR)/placed.png 2400

# ===========================================================================
# Early power analysis and floorplan check
# ===========================================================================

top-ir: $(STAGE_DIR)/3_placed.odb flow/calpe_adm/ir.tcl scripts/top_bumps.py
	$(ODB_PYTHON) scripts/top_bumps.py $< $(STAGE_DIR)/bumps 2>&1 | tee $(LOG_DIR)/bumps.log
	$(OPENROAD) flow/calpe_adm/ir.tcl 2>&1 | tee $(LOG_DIR)/ir.log

top-check: $(STAGE_DIR)/3_placed.odb
	$(ODB_PYTHON) scripts/top_check_floorplan.py $<

# ===========================================================================
# Reach and clock slew of the trees (flow/calpe_adm/tree_reach.tcl)
# ===========================================================================

# Each tree's worst clock slew at TT and its sink farthest from the cell
# that drives it, on the routed top with its SPEF, or on TREE_DB and
# TREE_SPEF where given.
TREE_DB   ?= $(STAGE_DIR)/6_final.odb
TREE_SPEF ?= $(STAGE_DIR)/6_final.spef
TREE_OUT  ?= $(REPORT_DIR)/6_tree_reach.txt

.PHONY: tree-reach
tree-reach: $(QUAD_VIEW_DIR)/adm_quad_typical.lib | $$(call corner_libs,TT) $(foreach memory,$(QUAD_MEMORIES),$(PLATFORM_COPY)/lib/$(memory).lib)
	@test -f "$(TREE_DB)" && test -f "$(TREE_SPEF)" || (echo "tree-reach: $(TREE_DB) or $(TREE_SPEF) is missing"; exit 1)
	TREE_DB=$(TREE_DB) TREE_SPEF=$(TREE_SPEF) TREE_OUT=$(TREE_OUT) PARTITION=$(PARTITION) \
	TREE_LIBS="$(call corner_libs,TT) $(foreach memory,$(QUAD_MEMORIES),$(PLATFORM_COPY)/lib/$(memory).lib) $(QUAD_VIEW_DIR)/adm_quad_typical.lib" \
	    openroad -no_init -no_splash -exit -threads 1 flow/calpe_adm/tree_reach.tcl 2>&1 | tail -10

endif
