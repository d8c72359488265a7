# ---------------------------------------------------------------------------
# backend.mk  Top-level scan stitching, clock tree and scan definitions
# ---------------------------------------------------------------------------

ifeq ($(DESIGN),calpe_adm)

# ===========================================================================
# Settings
# ===========================================================================

LOCKUP_CELL     := DLLx1_ASAP7_75t_R
SHIFT_SDC       := constraints/calpe_adm_shift.sdc
QUAD_SCANDEF    := build/adm_quad/adm_quad.scandef
QUAD_GDS        := build/adm_quad/6_final.gds
FAST_MACRO_LIBS := $(QUAD_VIEW_DIR)/adm_quad_fast.lib
GDS_FILES       += $(QUAD_GDS)

export LOCKUP_CELL QUAD_SCANDEF FAST_MACRO_LIBS CTS_DELAY_BUFFER CTS_DELAY_STEP_PS CTS_TRUNK_STEP LEAF_REACH

# ===========================================================================
# Scan chains
# ===========================================================================

INPUTS_top_stitch := $(STAGE_DIR)/3_placed.odb scripts/stitch_top_scan.py scripts/scan_groups.py $(QUAD_SCANDEF)
VARS_top_stitch   := PARTITION LOCKUP_CELL DRIVER_CELL
$(STAMP_DIR)/top_stitch.sha: | $(STAGE_DIR)/3_placed.odb

$(STAGE_DIR)/4_1_scan.odb: $(STAMP_DIR)/top_stitch.sha
	$(ODB_PYTHON) scripts/stitch_top_scan.py $(STAGE_DIR)/3_placed.odb $@ 2>&1 | tee $(LOG_DIR)/4_1_scan.log

# ===========================================================================
# Clock trees
# ===========================================================================

INPUTS_top_cts := $(STAGE_DIR)/4_1_scan.odb flow/calpe_adm/cts.tcl flow/calpe_adm/clock_groups.tcl $(BACKEND_INPUTS) $(FAST_MACRO_LIBS)
VARS_top_cts   := CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_BUFFER CTS_DELAY_STEP_PS CTS_TRUNK_STEP LEAF_REACH HOLD_MARGIN CLOCK_LAYERS SIGNAL_LAYERS SDC_FILE DONT_USE
$(STAMP_DIR)/top_cts.sha: | $(STAGE_DIR)/4_1_scan.odb $(FAST_CELL_LIBS)

$(STAGE_DIR)/4_cts.odb: $(STAMP_DIR)/top_cts.sha
	$(BACKEND) flow/calpe_adm/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

# ===========================================================================
# Global route
# ===========================================================================

INPUTS_top_groups := $(STAGE_DIR)/4_cts.odb flow/calpe_adm/group_balance.tcl flow/calpe_adm/clock_groups.tcl \
                     flow/calpe_adm/grt_rc.tcl $(BACKEND_INPUTS)
VARS_top_groups   := CTS_DELAY_BUFFER CTS_DELAY_STEP_PS ROUTE_ADJUST SIGNAL_LAYERS CLOCK_LAYERS SDC_FILE
$(STAMP_DIR)/top_groups.sha: | $(STAGE_DIR)/4_cts.odb

$(STAGE_DIR)/4_3_groups.odb: $(STAMP_DIR)/top_groups.sha
	$(BACKEND) flow/calpe_adm/group_balance.tcl 2>&1 | tee $(LOG_DIR)/4_3_groups.log

INPUTS_grt := $(STAGE_DIR)/4_3_groups.odb flow/calpe_adm/global_route.tcl flow/calpe_adm/clock_groups.tcl flow/calpe_adm/grt_rc.tcl flow/calpe_adm/shift_hold.tcl $(BACKEND_INPUTS)
VARS_grt   := HOLD_MARGIN GRT_HOLD_MARGIN ROUTE_ADJUST CLOCK_LAYERS SIGNAL_LAYERS SDC_FILE
$(STAMP_DIR)/grt.sha: | $(STAGE_DIR)/4_3_groups.odb

$(STAGE_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sha
	$(BACKEND) flow/calpe_adm/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log
	SDC_FILE=$(SHIFT_SDC) CORNERS=fast SHIFT_INPUT=$(STAGE_DIR)/5_1_grt_func.odb \
	    SHIFT_OUTPUT=$(STAGE_DIR)/5_1_grt_shift_fast.odb $(BACKEND) flow/calpe_adm/shift_hold.tcl \
	    2>&1 | tee $(LOG_DIR)/5_1_grt_shift_fast.log
	SDC_FILE=$(SHIFT_SDC) CORNERS=slow SHIFT_INPUT=$(STAGE_DIR)/5_1_grt_shift_fast.odb \
	    SHIFT_OUTPUT=$@ $(BACKEND) flow/calpe_adm/shift_hold.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt_shift_slow.log

# ===========================================================================
# Threshold-voltage ECO after the routed ECO
# ===========================================================================

# The routed ECO's hold pads and slew steps cost setup once extracted: run
# T12 read -1.6 ps at SS after it. The top's threshold-voltage ECO runs
# once more on that database, with its own extraction; its swaps keep every
# footprint and wire, and the final stage starts from its database
# (FINISH_DB in flow/calpe_adm.mk).
INPUTS_vt_eco := $(STAGE_DIR)/5_4_route_eco.odb $(ECO_TCL) scripts/apply_swaps.py $(BACKEND_INPUTS)
VARS_vt_eco   := ECO_SETUP_MARGIN
$(STAMP_DIR)/vt_eco.sha: | $(STAGE_DIR)/5_4_route_eco.odb

$(STAGE_DIR)/5_5_vt_eco.odb: $(STAMP_DIR)/vt_eco.sha
	ECO_INPUT=5_4_route_eco.odb ECO_NAME=5_5_vt_eco $(BACKEND) $(ECO_TCL) 2>&1 | tee $(LOG_DIR)/5_5_vt_eco.log
	$(ODB_PYTHON) scripts/apply_swaps.py $(STAGE_DIR)/5_4_route_eco.odb $(STAGE_DIR)/5_5_vt_eco_swaps.txt $@ \
	    2>&1 | tee -a $(LOG_DIR)/5_5_vt_eco.log

.PHONY: vt-eco
vt-eco: $(STAGE_DIR)/5_5_vt_eco.odb

# ===========================================================================
# GDS and scan definitions
# ===========================================================================

$(STAGE_DIR)/6_final.gds: $(QUAD_GDS)

$(STAGE_DIR)/$(DESIGN).scandef: $(STAGE_DIR)/6_final.odb scripts/write_top_scandef.py scripts/scan_groups.py \
                                $(QUAD_SCANDEF)
	$(ODB_PYTHON) scripts/write_top_scandef.py $< $@ 2>&1 | tee $(LOG_DIR)/6_scandef.log

# ===========================================================================
# Bumps and planted faults
# ===========================================================================

# The bump feed points of the routed top. sign-off reads the committed copy,
# signoff/calpe_adm.sources.toml, which must equal this one.
.PHONY: top-bumps top-scandef-plant slvt-share-plant
top-bumps: $(STAGE_DIR)/6_final.odb scripts/top_bumps.py
	$(ODB_PYTHON) scripts/top_bumps.py $< $(STAGE_DIR)/bumps 2>&1 | tee $(LOG_DIR)/bumps.log

# Each passes only when its check fails on the planted fault: one lockup
# latch taken out of its chain, and an SLVT limit below the design's share.
top-scandef-plant: $(STAGE_DIR)/6_final.odb
	! $(ODB_PYTHON) scripts/write_top_scandef.py --plant $< $(STAGE_DIR)/plant.scandef

slvt-share-plant: $(STAGE_DIR)/6_final.odb
	! $(ODB_PYTHON) scripts/slvt_share.py --partition build/adm_quad/6_final.odb --top $< --limit 5

endif
