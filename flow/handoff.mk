# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels for chip integration
# ---------------------------------------------------------------------------

# From the main flow's folders.
HANDOFF_DIR     ?= build/handoff
HANDOFF_QUAD    ?= build/adm_quad
HANDOFF_TOP     ?= build/calpe_adm
HANDOFF_FLAT    ?= build/own_checks/flat
# The partition's views read its SDC from constraints/ (quad_views.tcl).
HANDOFF_SDC     ?= constraints
HANDOFF_THREADS ?= 2

HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS   := $(HANDOFF_DIR)/checks
QUAD_OUT         := $(HANDOFF_DIR)/adm_quad
TOP_OUT          := $(HANDOFF_DIR)/calpe_adm

HANDOFF_FILES := \
    $(QUAD_OUT)/adm_quad.gds $(QUAD_OUT)/adm_quad.v $(QUAD_OUT)/adm_quad.scandef $(QUAD_OUT)/adm_quad.lef \
    $(foreach corner,$(QUAD_CORNERS),$(QUAD_OUT)/adm_quad_$(corner).lib $(QUAD_OUT)/adm_quad_$(corner).spef) \
    $(foreach file,adm_quad_func adm_quad_shift adm_quad_ports,$(QUAD_OUT)/sdc/$(file).sdc) \
    $(TOP_OUT)/calpe_adm.gds $(TOP_OUT)/calpe_adm.v $(TOP_OUT)/calpe_adm.scandef $(TOP_OUT)/calpe_adm.lef \
    $(foreach corner,$(QUAD_CORNERS),$(TOP_OUT)/calpe_adm_$(corner).lib $(TOP_OUT)/calpe_adm_$(corner).spef) \
    $(foreach file,calpe_adm_func calpe_adm_shift calpe_adm_common,$(TOP_OUT)/sdc/$(file).sdc)

.PHONY: handoff handoff-gds-plant handoff-timing handoff-views-check
handoff: $(HANDOFF_FILES) handoff-gds-plant handoff-views-check

# The partition's delivered abstract and timing views must be those that
# the top was built and signed off on (QUAD_VIEW_DIR), pin limits
# included (VIEW_PIN_SLEW). Fails on any file that differs.
HANDOFF_VIEWS_REF  ?= $(QUAD_VIEW_DIR)
HANDOFF_QUAD_VIEWS := adm_quad.lef $(foreach corner,$(QUAD_CORNERS),adm_quad_$(corner).lib)

handoff-views-check: $(foreach view,$(HANDOFF_QUAD_VIEWS),$(QUAD_OUT)/$(view))
	@for view in $(HANDOFF_QUAD_VIEWS); do \
	    if cmp -s $(HANDOFF_VIEWS_REF)/$$view $(QUAD_OUT)/$$view; then \
	        echo "equal   $(QUAD_OUT)/$$view"; \
	    else \
	        echo "DIFFERS $(QUAD_OUT)/$$view from $(HANDOFF_VIEWS_REF)/$$view"; failed=1; \
	    fi; \
	done; \
	test -z "$$failed"

# ===========================================================================
# Netlists, scan definitions and parasitics
# ===========================================================================

HANDOFF_COPIES := $(QUAD_OUT)/adm_quad.v $(QUAD_OUT)/adm_quad.scandef $(QUAD_OUT)/adm_quad_slow.spef \
                  $(TOP_OUT)/calpe_adm.v $(TOP_OUT)/calpe_adm.scandef $(TOP_OUT)/calpe_adm_slow.spef

$(QUAD_OUT)/adm_quad.v:          $(HANDOFF_QUAD)/6_final.v
$(QUAD_OUT)/adm_quad.scandef:    $(HANDOFF_QUAD)/adm_quad.scandef
$(QUAD_OUT)/adm_quad_slow.spef:  $(HANDOFF_QUAD)/6_final.spef
$(TOP_OUT)/calpe_adm.v:          $(HANDOFF_TOP)/6_final.v
$(TOP_OUT)/calpe_adm.scandef:    $(HANDOFF_TOP)/calpe_adm.scandef
$(TOP_OUT)/calpe_adm_slow.spef:  $(HANDOFF_TOP)/6_final.spef

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner reads the
# same SPEF, and the other corners' files are links to the slow one.
HANDOFF_LINKED_SPEF := $(foreach level,adm_quad calpe_adm,$(foreach corner,typical fast, \
                       $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef))

$(QUAD_OUT)/adm_quad_typical.spef $(QUAD_OUT)/adm_quad_fast.spef: $(QUAD_OUT)/adm_quad_slow.spef
$(TOP_OUT)/calpe_adm_typical.spef $(TOP_OUT)/calpe_adm_fast.spef: $(TOP_OUT)/calpe_adm_slow.spef

$(HANDOFF_LINKED_SPEF):
	ln -f $< $@

# ===========================================================================
# Constraints
# ===========================================================================

$(QUAD_OUT)/sdc/%.sdc: $(HANDOFF_SDC)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TOP_OUT)/sdc/%.sdc: $(HANDOFF_SDC)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ===========================================================================
# Abstracts and timing models
# ===========================================================================

HANDOFF_OPENROAD := NUM_CORES=$(HANDOFF_THREADS) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
QUAD_MEMORY_LIBS := $(foreach memory,$(QUAD_MEMORIES),$(PLATFORM_COPY)/lib/$(memory).lib)

# One session a corner, from the routed database and its SPEF. Both levels
# leave the clock ports undriven here (see quad_views.tcl, top_views.tcl).
# The abstract is written by the slow session.
$(QUAD_OUT)/adm_quad_%.lib: $(HANDOFF_QUAD)/6_final.odb $(HANDOFF_QUAD)/6_final.spef flow/calpe_adm/quad_views.tcl flow/common/view_margins.tcl scripts/view_margins.py \
                            constraints/adm_quad_func.sdc constraints/adm_quad_ports.sdc \
                            | $$(call corner_libs,$$(corner_tag_$$*)) $(QUAD_MEMORY_LIBS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	QUAD_SOURCE=$(HANDOFF_QUAD)/6_final.odb QUAD_SPEF=$(HANDOFF_QUAD)/6_final.spef QUAD_VIEW_DIR=$(@D) QUAD_CORNER=$* \
	VIEW_PIN_SLEW="$(VIEW_PIN_SLEW)" CELL_LIBS="$(call corner_libs,$(corner_tag_$*))" MACRO_LIBS="$(QUAD_MEMORY_LIBS)" \
	    $(HANDOFF_OPENROAD) flow/calpe_adm/quad_views.tcl > $(HANDOFF_LOGS)/adm_quad_views_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/adm_quad_views_$*.log; exit 1)

$(QUAD_OUT)/adm_quad.lef: $(QUAD_OUT)/adm_quad_slow.lib

# The top's model reads the partition's model of the same corner.
$(TOP_OUT)/calpe_adm_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(QUAD_OUT)/adm_quad_%.lib \
                            flow/handoff/top_views.tcl flow/common/view_margins.tcl scripts/view_margins.py $(HANDOFF_SDC)/calpe_adm_func.sdc $(HANDOFF_SDC)/calpe_adm_common.sdc \
                            | $$(call corner_libs,$$(corner_tag_$$*))
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* HANDOFF_VIEW_DIR=$(@D) HANDOFF_WORK_DIR=$(HANDOFF_DIR)/work \
	HANDOFF_SDC_DIR=$(HANDOFF_SDC) HANDOFF_TOP_DB=$(HANDOFF_TOP)/6_final.odb \
	HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/6_final.spef CELL_LIBS="$(call corner_libs,$(corner_tag_$*))" \
	MACRO_LIBS=$(QUAD_OUT)/adm_quad_$*.lib \
	    $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_LOGS)/calpe_adm_views_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/calpe_adm_views_$*.log; exit 1)

$(TOP_OUT)/calpe_adm.lef: $(TOP_OUT)/calpe_adm_slow.lib

# ===========================================================================
# GDS
# ===========================================================================

HANDOFF_GDS      := $(PYTHON) scripts/handoff_gds.py
HANDOFF_KIT_GDS  := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Each GDS is checked before it takes its place: no cell missing or empty
# but the memories, the kit's cells as in the kit, and the merged top
# holding the partition's own layout. The top's own stream holds the kit
# cells that both levels use twice over, so the merge replaces them too.
$(QUAD_OUT)/adm_quad.gds: $(HANDOFF_QUAD)/6_final.gds $(HANDOFF_QUAD)/6_final.def scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $(@D)/partial_adm_quad.gds
	$(HANDOFF_GDS) check --gds $(@D)/partial_adm_quad.gds --top-cell adm_quad --defs $(HANDOFF_QUAD)/6_final.def \
	    --kit $(HANDOFF_KIT_GDS) 2>&1 | tee $(HANDOFF_LOGS)/adm_quad_gds.log
	mv $(@D)/partial_adm_quad.gds $@

$(TOP_OUT)/calpe_adm.gds: $(HANDOFF_TOP)/6_final.gds $(QUAD_OUT)/adm_quad.gds $(HANDOFF_TOP)/6_final.def \
                          $(HANDOFF_QUAD)/6_final.def scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_GDS) merge --top $< --partition $(QUAD_OUT)/adm_quad.gds --out $(@D)/partial_calpe_adm.gds \
	    2>&1 | tee $(HANDOFF_LOGS)/calpe_adm_gds.log
	$(HANDOFF_GDS) check --gds $(@D)/partial_calpe_adm.gds --top-cell calpe_adm --partition $(QUAD_OUT)/adm_quad.gds \
	    --defs $(HANDOFF_TOP)/6_final.def $(HANDOFF_QUAD)/6_final.def --kit $(HANDOFF_KIT_GDS) 2>&1 | tee -a $(HANDOFF_LOGS)/calpe_adm_gds.log
	mv $(@D)/partial_calpe_adm.gds $@

# Passes only when the check finds the partition cell emptied in a copy.
handoff-gds-plant: $(TOP_OUT)/calpe_adm.gds
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_GDS) spoil --gds $< --cell adm_quad --out $(HANDOFF_CHECKS)/plant_calpe_adm.gds \
	    2>&1 | tee $(HANDOFF_LOGS)/gds_plant.log
	$(HANDOFF_GDS) check --gds $(HANDOFF_CHECKS)/plant_calpe_adm.gds --top-cell calpe_adm \
	    --partition $(QUAD_OUT)/adm_quad.gds --defs $(HANDOFF_TOP)/6_final.def $(HANDOFF_QUAD)/6_final.def \
	    --kit $(HANDOFF_KIT_GDS) --expect-fail adm_quad 2>&1 | tee -a $(HANDOFF_LOGS)/gds_plant.log
	rm $(HANDOFF_CHECKS)/plant_calpe_adm.gds

# ===========================================================================
# Timing model against flat timing
# ===========================================================================

# The top timed on the partition's models, in the sessions of the flat
# timing, whose results in HANDOFF_FLAT it is compared with. Those are
# not remade here (make DESIGN=calpe_adm flat-timing).
HANDOFF_SESSIONS := func_slow func_fast shift_slow shift_fast

$(HANDOFF_CHECKS)/model_%.summary: flow/handoff/model_timing.tcl $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef \
                                   $(QUAD_OUT)/adm_quad_$$(call flat_corner,$$*).lib $(HANDOFF_SDC)/calpe_adm_common.sdc \
                                   $(HANDOFF_SDC)/calpe_adm_$$(call flat_mode,$$*).sdc
	@mkdir -p $(@D)
	rm -f $@
	HANDOFF_MODE=$(call flat_mode,$*) HANDOFF_CORNER=$(call flat_corner,$*) HANDOFF_OUT=$(HANDOFF_CHECKS)/model_$* \
	HANDOFF_LIBS="$(FLAT_LIBS_$(call flat_corner,$*)) $(QUAD_OUT)/adm_quad_$(call flat_corner,$*).lib" \
	HANDOFF_NETLIST=$(HANDOFF_TOP)/6_final.v HANDOFF_SPEF=$(HANDOFF_TOP)/6_final.spef \
	HANDOFF_SDC_FILE=$(HANDOFF_SDC)/calpe_adm_$(call flat_mode,$*).sdc \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/model_timing.tcl \
	    > $(HANDOFF_CHECKS)/model_$*.log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/model_$*.log; exit 1)

handoff-timing: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECKS)/model_$(session).summary)
	$(PYTHON) scripts/handoff_timing.py --model $(HANDOFF_CHECKS) --flat $(HANDOFF_FLAT) --sessions $(HANDOFF_SESSIONS) \
	    | tee $(HANDOFF_CHECKS)/model_timing.txt
