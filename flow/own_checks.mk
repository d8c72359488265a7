# ---------------------------------------------------------------------------
# own_checks.mk  Flat timing, shift groups and routed floorplan checks
# ---------------------------------------------------------------------------

OWN_DIR                ?= build/own_checks
FLAT_DIR               := $(OWN_DIR)/flat
FLAT_THREADS           ?= 2
FLAT_JOBS              ?= 2

# ===========================================================================
# Routed results of both levels
# ===========================================================================

FLAT_TOP_NETLIST       ?= build/calpe_adm/6_final.v
FLAT_TOP_SPEF          ?= build/calpe_adm/6_final.spef
FLAT_PARTITION_NETLIST ?= build/adm_quad/6_final.v
FLAT_PARTITION_SPEF    ?= build/adm_quad/6_final.spef
ROUTED_PARTITION       ?= build/adm_quad/6_final.odb
ROUTED_TOP             ?= build/calpe_adm/6_final.odb

FLAT_TOP               := calpe_adm
FLAT_PARTITION         := adm_quad
FLAT_MEMORIES          := fakeregfile_32x46 fakeram_32x46
FLAT_SESSIONS          := func_slow func_fast shift_slow shift_fast

export FLAT_TOP FLAT_PARTITION FLAT_MEMORIES
export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF

# Cell views of one corner in every Vt, and the memories' typical view
flat_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
            OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120 SEQ_$(vt)_$(1)_nldm_220123, \
            $(PLATFORM_COPY)/lib/asap7sc7p5t_$(group).lib)) \
            $(foreach memory,$(FLAT_MEMORIES),$(PLATFORM_COPY)/lib/$(memory).lib)
FLAT_LIBS_slow          = $(call flat_libs,SS)
FLAT_LIBS_fast          = $(call flat_libs,FF)

.PHONY: flat-timing shift-groups check-routed own-checks-selftest

# Each level's netlist and SPEF are written with its routed database.
$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF): | $(ROUTED_TOP)
$(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF): | $(ROUTED_PARTITION)

# ===========================================================================
# Flat timing
# ===========================================================================

# One session for each mode and corner, since a generated clock's latency
# mixes corners when several are loaded. A session that runs to its end
# leaves MODE_CORNER.summary, and flat_timing.py gives the verdict.
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

.SECONDEXPANSION:
$(FLAT_DIR)/%.summary: scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) \
                       $(FLAT_PARTITION_SPEF) constraints/calpe_adm_common.sdc \
                       constraints/calpe_adm_$$(call flat_mode,$$*).sdc $$(FLAT_LIBS_$$(call flat_corner,$$*))
	@mkdir -p $(@D)
	rm -f $@ $(FLAT_DIR)/$*.clocks
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(FLAT_DIR)/$* \
	FLAT_SDC=constraints/calpe_adm_$(call flat_mode,$*).sdc FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	    || (tail -5 $(FLAT_DIR)/$*.log; exit 1)

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).summary)
	$(PYTHON) scripts/flat_timing.py --dir $(FLAT_DIR) --sessions $(FLAT_SESSIONS) | tee $(FLAT_DIR)/flat_timing.txt

# ===========================================================================
# Shift groups
# ===========================================================================

# The shift sessions of the flat timing write the clock arrival at every
# register clock pin.
shift-groups: $(FLAT_DIR)/shift_slow.summary $(FLAT_DIR)/shift_fast.summary
	$(PYTHON) scripts/shift_groups.py --dir $(FLAT_DIR) --sessions shift_slow shift_fast | tee $(FLAT_DIR)/shift_groups.txt

# ===========================================================================
# Routed partition utilization and top channels
# ===========================================================================

check-routed: $(ROUTED_PARTITION) $(ROUTED_TOP)
	@mkdir -p $(OWN_DIR)
	$(ODB_PYTHON) scripts/check_routed.py --partition $(ROUTED_PARTITION) --top $(ROUTED_TOP) | tee $(OWN_DIR)/check_routed.txt

# ===========================================================================
# Self-tests
# ===========================================================================

# Every check must fail on a spoilt input: a halved clock period, a copy
# without parasitics, a missing partition netlist, one late shift sink, a
# partition on the wrong group, missing macros, moved partitions and an
# unrouted net.
own-checks-selftest: $(FLAT_DIR)/func_slow.summary $(FLAT_DIR)/shift_slow.summary $(ROUTED_PARTITION) $(ROUTED_TOP)
	FLAT_LIBS="$(FLAT_LIBS_slow)" $(PYTHON) scripts/flat_timing_selftest.py --baseline $(FLAT_DIR) \
	    --out $(OWN_DIR)/selftest --threads $(FLAT_THREADS) --jobs $(FLAT_JOBS)
	$(PYTHON) scripts/check_routed_selftest.py --partition $(ROUTED_PARTITION) --top $(ROUTED_TOP)
