# ---------------------------------------------------------------------------
# eco.mk  Release 1.1 ECO on the release 1.0 databases
# ---------------------------------------------------------------------------

# The released RTL, bench, constraints and flow stay as they are, so that
# make still rebuilds release 1.0. The ECO patches a copy of the sources,
# synthesises it, and changes the released partition database in place of
# a new run. The top keeps its netlist and layout.
ECO_SOURCE_DIR  := build/eco/src
ECO_QUAD_DIR    := build/adm_quad_eco
ECO_TOP_DIR     := build/calpe_adm_eco
RELEASED_QUAD   := build/adm_quad
RELEASED_TOP    := build/calpe_adm
ECO_PATCHES     := eco/rtl.patch eco/bench.patch
ECO_PREFIX      := eco_
ECO_CHANGED     := rel_ready$$_DFF_P_/D
ECO_RTL_FILES   := $(addprefix $(ECO_SOURCE_DIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/adm_quad.json"))["files"]))'))
ECO_VIEW_DIR    := $(ECO_QUAD_DIR)/views
ECO_SUB_QUAD    := DESIGN=adm_quad STAGE_DIR=$(ECO_QUAD_DIR) RTL_FILES="$(ECO_RTL_FILES)" FINISH_DB=6_2_eco_route.odb

export ECO_PREFIX

.PHONY: eco eco-sources eco-partition eco-views eco-top

# ===========================================================================
# Patched sources
# ===========================================================================

ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macro_models/*.sv tb/*.sv)) $(ECO_PATCHES)

$(ECO_SOURCE_DIR)/stamps/sources.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_SOURCES)

$(ECO_SOURCE_DIR)/patched: $(ECO_SOURCE_DIR)/stamps/sources.sha
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	patch -p1 -d $(ECO_SOURCE_DIR) --no-backup-if-mismatch < eco/rtl.patch
	patch -p1 -d $(ECO_SOURCE_DIR) --no-backup-if-mismatch < eco/bench.patch
	touch $@

eco-sources: $(ECO_SOURCE_DIR)/patched

# ===========================================================================
# Partition: synthesis, changed cones, placement and routing
# ===========================================================================

ifeq ($(STAGE_DIR),$(ECO_QUAD_DIR))

INPUTS_cones := $(RELEASED_QUAD)/6_final.odb $(RELEASED_QUAD)/1_synth.v $(STAGE_DIR)/1_synth.v \
                scripts/eco_cones.py $(CELL_LIBS) $(MACRO_LIBS)
VARS_cones   := ECO_PREFIX ECO_CHANGED
$(STAMP_DIR)/cones.sha: | $(STAGE_DIR)/1_synth.v

$(STAGE_DIR)/6_1_cones.odb: $(STAMP_DIR)/cones.sha
	$(ODB_PYTHON) scripts/eco_cones.py --db $(RELEASED_QUAD)/6_final.odb \
	    --old-netlist $(RELEASED_QUAD)/1_synth.v --new-netlist $(STAGE_DIR)/1_synth.v \
	    --liberty $(CELL_LIBS) $(MACRO_LIBS) --expect '$(ECO_CHANGED)' --prefix $(ECO_PREFIX) --out $@ \
	    --nets $(STAGE_DIR)/6_1_cones_nets.txt --report $(REPORT_DIR)/6_1_cones.txt 2>&1 | tee $(LOG_DIR)/6_1_cones.log

INPUTS_eco_route := $(STAGE_DIR)/6_1_cones.odb $(RELEASED_QUAD)/6_final.spef flow/eco/route.tcl $(BACKEND_INPUTS)
VARS_eco_route   := ECO_PREFIX ECO_SETUP_MARGIN ECO_HOLD_MARGIN SIGNAL_LAYERS
$(STAMP_DIR)/eco_route.sha: | $(STAGE_DIR)/6_1_cones.odb

$(STAGE_DIR)/6_2_eco_route.odb: $(STAMP_DIR)/eco_route.sha
	RELEASED_SPEF=$(RELEASED_QUAD)/6_final.spef NUM_CORES=$(ROUTE_CORES) \
	    openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) flow/eco/route.tcl 2>&1 | tee $(LOG_DIR)/6_2_eco_route.log

endif

eco-partition: eco-sources
	$(MAKE) $(ECO_SUB_QUAD) gds scandef

# ===========================================================================
# Partition views
# ===========================================================================

eco-views: eco-partition
	$(MAKE) DESIGN=calpe_adm QUAD_VIEW_DIR=$(ECO_VIEW_DIR) QUAD_SOURCE=$(ECO_QUAD_DIR)/6_final.odb \
	    QUAD_SPEF=$(ECO_QUAD_DIR)/6_final.spef quad-views

# ===========================================================================
# Top: GDS with the new partition, scan definitions
# ===========================================================================

# The top's database after the ECO is the released one, copied, since the
# partition keeps its abstract, pins and timing arcs. The released top's
# files are read, never made here: as prerequisites, a run with other
# partition views would start the top's own flow again.
ECO_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef

$(ECO_TOP_DIR)/stamps/top_copy.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(addprefix $(RELEASED_TOP)/,$(ECO_TOP_FILES)) \
	    $(RELEASED_QUAD)/views/adm_quad.lef $(ECO_VIEW_DIR)/adm_quad.lef

$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/stamps/top_copy.sha
	@mkdir -p $(@D)
	cmp $(RELEASED_QUAD)/views/adm_quad.lef $(ECO_VIEW_DIR)/adm_quad.lef
	$(foreach file,$(ECO_TOP_FILES),cp $(RELEASED_TOP)/$(file) $(@D)/$(file).copy && ) true
	$(foreach file,$(ECO_TOP_FILES),mv $(@D)/$(file).copy $(@D)/$(file) && ) true

ifeq ($(DESIGN),calpe_adm)

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.odb $(ECO_QUAD_DIR)/6_final.gds $(KLAYOUT_TECH) \
                            $(filter-out $(QUAD_GDS),$(GDS_FILES))
	@mkdir -p $(@D)/logs
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_TOP_DIR)/6_final.def \
	    -rd in_files="$(filter-out $(QUAD_GDS),$(GDS_FILES)) $(ECO_QUAD_DIR)/6_final.gds" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(@D)/logs/6_gds.log

$(ECO_TOP_DIR)/$(DESIGN).scandef: $(ECO_TOP_DIR)/6_final.odb $(ECO_QUAD_DIR)/adm_quad.scandef \
                                  scripts/write_top_scandef.py scripts/scan_groups.py
	@mkdir -p $(@D)/logs
	QUAD_SCANDEF=$(ECO_QUAD_DIR)/adm_quad.scandef $(ODB_PYTHON) scripts/write_top_scandef.py $< $@ \
	    2>&1 | tee $(@D)/logs/6_scandef.log

endif

eco-top: eco-views
	$(MAKE) DESIGN=calpe_adm $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/calpe_adm.scandef

eco: eco-top

# ===========================================================================
# Census against release 1.0
# ===========================================================================

# Every cell that the ECO added, removed, resized or moved must lie in the
# fan-in of a changed register, and no other pin may change its net. The
# planted run swaps two pins outside the cones and must fail.
ECO_CENSUS := $(ODB_PYTHON) scripts/eco_census.py --released $(RELEASED_QUAD)/6_final.odb \
              --eco $(ECO_QUAD_DIR)/6_final.odb --endpoint '$(ECO_CHANGED)'

.PHONY: eco-census eco-census-plant eco-top-scandef-plant eco-slvt-share-plant
eco-census:
	@mkdir -p $(ECO_QUAD_DIR)/reports
	$(ECO_CENSUS) 2>&1 | tee $(ECO_QUAD_DIR)/reports/eco_census.txt

eco-census-plant:
	! $(ECO_CENSUS) --plant

# The top's planted faults of release 1.0 on the ECO's databases: one
# lockup latch taken out of its chain, and an SLVT limit below the share.
# The scandef check must fail with its own message, since a crash of the
# planted copy proves nothing.
eco-top-scandef-plant:
	@mkdir -p $(ECO_TOP_DIR)
	if QUAD_SCANDEF=$(ECO_QUAD_DIR)/adm_quad.scandef PARTITION=adm_quad $(ODB_PYTHON) scripts/write_top_scandef.py \
	    --plant $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/plant.scandef > $(ECO_TOP_DIR)/plant_scandef.log 2>&1; \
	    then echo "the planted fault was not found"; exit 1; fi
	tail -3 $(ECO_TOP_DIR)/plant_scandef.log
	grep -q 'without a lockup latch' $(ECO_TOP_DIR)/plant_scandef.log

eco-slvt-share-plant:
	! $(ODB_PYTHON) scripts/slvt_share.py --partition $(ECO_QUAD_DIR)/6_final.odb --top $(ECO_TOP_DIR)/6_final.odb \
	    --limit 5

# ===========================================================================
# Floorplan picture
# ===========================================================================

# The README's picture of the routed top with the ECO'd partition. The
# renderer needs the Python that has klayout and NumPy (PYTHON_EXE).
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: floorplan-picture
floorplan-picture: $(ECO_QUAD_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.odb scripts/floorplan_shapes.py \
                   scripts/render_floorplan.py
	$(ODB_PYTHON) scripts/floorplan_shapes.py --partition $(ECO_QUAD_DIR)/6_final.odb \
	    --top $(ECO_TOP_DIR)/6_final.odb --out $(ECO_TOP_DIR)/floorplan.json
	$(PICTURE_PYTHON) scripts/render_floorplan.py $(ECO_TOP_DIR)/floorplan.json doc/images/calpe_adm_layout.png
