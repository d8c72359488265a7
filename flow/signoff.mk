# ---------------------------------------------------------------------------
# signoff.mk  Both levels from a clean checkout to sign-off
# ---------------------------------------------------------------------------

SIGNOFF_DIR      := build/signoff
SIGNOFF_SUMMARY  := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_AUX_JOBS ?= 4
STEP             := scripts/run_step.sh $(SIGNOFF_SUMMARY)

.PHONY: signoff signoff-build signoff-checks signoff-1.0 signoff-build-1.0 signoff-checks-1.0

# ===========================================================================
# Build
# ===========================================================================

# The partition goes first, and the top reads its routed views. The ECO
# then changes release 1.0's partition database.
signoff-build-1.0:
	$(MAKE) DESIGN=adm_quad backend
	$(MAKE) DESIGN=calpe_adm quad-views
	$(MAKE) DESIGN=calpe_adm backend
	$(MAKE) DESIGN=calpe_adm top-bumps

signoff-build: signoff-build-1.0
	$(MAKE) eco

# ===========================================================================
# Release 1.1: sign-off of the ECO and the project's own checks
# ===========================================================================

# The own checks read the ECO's partition and the top's copy.
ECO_OWN   = OWN_DIR=build/own_checks_eco FLAT_PARTITION_NETLIST=$(ECO_QUAD_DIR)/6_final.v \
            FLAT_PARTITION_SPEF=$(ECO_QUAD_DIR)/6_final.spef ROUTED_PARTITION=$(ECO_QUAD_DIR)/6_final.odb \
            FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_DIR)/6_final.spef \
            ROUTED_TOP=$(ECO_TOP_DIR)/6_final.odb
ECO_SCAN  = SCAN_SIM_DIR=build/scan_sim_eco SCAN_QUAD_NETLIST=$(ECO_QUAD_DIR)/6_final.v \
            SCAN_QUAD_SCANDEF=$(ECO_QUAD_DIR)/adm_quad.scandef SCAN_TOP_SCANDEF=$(ECO_TOP_DIR)/calpe_adm.scandef

# Every step runs, whatever an earlier one gave, and the summary lists
# each with its result. The target fails when any step failed. Both of the
# top's runs, its shift variant too, read the partition's report, and a
# sign-off run empties its folder when it starts, so the partition's
# sign-off ends before either top run starts; its shift variant runs beside
# it. The top's sign-off then runs in one stream, and the rest in a second
# stream beside it. The shift variants judge power and static drop at the
# shift workload; the full runs already time both modes.
signoff-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	( $(STEP) signoff-adm_quad_eco signoff run signoff/adm_quad_eco.toml -j $(SIGNOFF_RUN_JOBS) \
	      --out $(SIGNOFF_DIR)/adm_quad_eco ) & \
	( $(STEP) signoff-adm_quad_eco-shift signoff run signoff/adm_quad_eco.toml -D variant=shift --only power,ir \
	      -j $(SIGNOFF_AUX_JOBS) --out $(SIGNOFF_DIR)/adm_quad_eco-shift ) & \
	wait
	( $(STEP) signoff-calpe_adm_eco signoff run signoff/calpe_adm_eco.toml -j $(SIGNOFF_RUN_JOBS) \
	      --out $(SIGNOFF_DIR)/calpe_adm_eco ) & \
	( $(STEP) signoff-calpe_adm_eco-shift signoff run signoff/calpe_adm_eco.toml -D variant=shift --only power,ir \
	      -j $(SIGNOFF_AUX_JOBS) --out $(SIGNOFF_DIR)/calpe_adm_eco-shift ; \
	  $(STEP) bump-sources cmp build/calpe_adm/bumps/power_sources.toml signoff/calpe_adm.sources.toml ; \
	  $(STEP) manifest-1.0 $(MAKE) release-manifest-check-1.0 ; \
	  $(STEP) eco-census $(MAKE) eco-census ; \
	  $(STEP) flat-timing $(MAKE) -j4 DESIGN=calpe_adm FLAT_THREADS=1 $(ECO_OWN) flat-timing ; \
	  $(STEP) shift-groups $(MAKE) DESIGN=calpe_adm $(ECO_OWN) shift-groups ; \
	  $(STEP) check-routed $(MAKE) DESIGN=calpe_adm $(ECO_OWN) check-routed ; \
	  $(STEP) slvt-share $(ODB_PYTHON) scripts/slvt_share.py --partition $(ECO_QUAD_DIR)/6_final.odb \
	      --top $(ECO_TOP_DIR)/6_final.odb ; \
	  $(STEP) four-state $(PYTHON) scripts/four_state_check.py --source $(ECO_SOURCE_DIR) \
	      --work build/four_state_eco ; \
	  $(STEP) scan-sim-quad $(MAKE) $(ECO_SCAN) scan-sim-quad ; \
	  $(STEP) scan-sim-top $(MAKE) $(ECO_SCAN) scan-sim-top ; \
	  $(STEP) top-scandef-rules $(MAKE) DESIGN=calpe_adm $(ECO_TOP_DIR)/calpe_adm.scandef ; \
	  echo "Self-tests: each check must fail on its planted fault" ; \
	  $(STEP) eco-census-plant $(MAKE) eco-census-plant ; \
	  $(STEP) own-checks-selftest $(MAKE) DESIGN=calpe_adm $(ECO_OWN) own-checks-selftest ; \
	  $(STEP) scan-sim-plant $(MAKE) $(ECO_SCAN) scan-sim-plant ; \
	  $(STEP) four-state-plant $(PYTHON) scripts/four_state_check.py --source $(ECO_SOURCE_DIR) \
	      --work build/four_state_eco --plant ; \
	  $(STEP) top-scandef-plant $(MAKE) eco-top-scandef-plant ; \
	  $(STEP) slvt-share-plant $(MAKE) eco-slvt-share-plant ) & \
	wait
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff: signoff-build
	$(MAKE) signoff-checks

# ===========================================================================
# Release 1.0 alone
# ===========================================================================

SUMMARY_1.0 := $(SIGNOFF_DIR)/summary-1.0.txt
STEP_1.0    := scripts/run_step.sh $(SUMMARY_1.0)

signoff-checks-1.0:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SUMMARY_1.0)
	$(STEP_1.0) signoff-adm_quad signoff run signoff/adm_quad.toml -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_DIR)/adm_quad
	$(STEP_1.0) signoff-adm_quad-shift signoff run signoff/adm_quad.toml -D variant=shift --only power,ir \
	    -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_DIR)/adm_quad-shift
	$(STEP_1.0) signoff-calpe_adm signoff run signoff/calpe_adm.toml -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_DIR)/calpe_adm
	$(STEP_1.0) signoff-calpe_adm-shift signoff run signoff/calpe_adm.toml -D variant=shift --only power,ir \
	    -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_DIR)/calpe_adm-shift
	$(STEP_1.0) bump-sources cmp build/calpe_adm/bumps/power_sources.toml signoff/calpe_adm.sources.toml
	$(STEP_1.0) flat-timing $(MAKE) -j4 DESIGN=calpe_adm FLAT_THREADS=1 flat-timing
	$(STEP_1.0) shift-groups $(MAKE) DESIGN=calpe_adm shift-groups
	$(STEP_1.0) check-routed $(MAKE) DESIGN=calpe_adm check-routed
	$(STEP_1.0) slvt-share $(ODB_PYTHON) scripts/slvt_share.py --partition build/adm_quad/6_final.odb \
	    --top build/calpe_adm/6_final.odb
	$(STEP_1.0) four-state $(PYTHON) scripts/four_state_check.py
	$(STEP_1.0) scan-sim-quad $(MAKE) scan-sim-quad
	$(STEP_1.0) scan-sim-top $(MAKE) scan-sim-top
	$(STEP_1.0) top-scandef-rules $(MAKE) DESIGN=calpe_adm build/calpe_adm/calpe_adm.scandef
	@echo "Self-tests: each check must fail on its planted fault"
	$(STEP_1.0) own-checks-selftest $(MAKE) DESIGN=calpe_adm own-checks-selftest
	$(STEP_1.0) scan-sim-plant $(MAKE) scan-sim-plant
	$(STEP_1.0) four-state-plant $(PYTHON) scripts/four_state_check.py --plant
	$(STEP_1.0) top-scandef-plant $(MAKE) DESIGN=calpe_adm top-scandef-plant
	$(STEP_1.0) slvt-share-plant $(MAKE) DESIGN=calpe_adm slvt-share-plant
	@cat $(SUMMARY_1.0)
	@! grep -q '^FAIL' $(SUMMARY_1.0)

signoff-1.0: signoff-build-1.0
	$(MAKE) signoff-checks-1.0
