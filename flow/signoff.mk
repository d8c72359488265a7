# ---------------------------------------------------------------------------
# signoff.mk  Both levels from a clean checkout to sign-off
# ---------------------------------------------------------------------------

SIGNOFF_DIR      := build/signoff
SIGNOFF_SUMMARY  := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_AUX_JOBS ?= 4
STEP             := scripts/run_step.sh $(SIGNOFF_SUMMARY)

.PHONY: signoff signoff-build signoff-checks signoff-checks-partition signoff-checks-top

# ===========================================================================
# Build
# ===========================================================================

# The partition goes first, and the top reads its routed views.
signoff-build:
	$(MAKE) DESIGN=adm_quad backend
	$(MAKE) DESIGN=calpe_adm quad-views
	$(MAKE) DESIGN=calpe_adm backend
	$(MAKE) DESIGN=calpe_adm top-bumps

# ===========================================================================
# Sign-off of both levels and the project's own checks
# ===========================================================================

# Every step runs, whatever an earlier one gave, and the summary lists
# each with its result. The target fails when any step failed. Both of the
# top's runs, its shift variant too, read the partition's report, and a
# sign-off run empties its folder when it starts, so the partition's
# sign-off ends before either top run starts; its shift variant runs beside
# it. The top's sign-off then runs in one stream, and the rest in a second
# stream beside it. The shift variants judge power and static drop at the
# shift workload; the full runs already time both modes. The partition's
# shift variant also judges its goals (shift power, and the outline, which
# the placement check measures); the top's has no goal of its own, and its
# locked goals of throughput and latency need the bench, which the shift
# variant does not run.
signoff-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) signoff-checks-partition
	$(MAKE) signoff-checks-top

# The partition's sign-off and its shift variant
signoff-checks-partition:
	@mkdir -p $(SIGNOFF_DIR)
	( $(STEP) signoff-adm_quad signoff run signoff/adm_quad.toml -j $(SIGNOFF_RUN_JOBS) \
	      --out $(SIGNOFF_DIR)/adm_quad ) & \
	( $(STEP) signoff-adm_quad-shift signoff run signoff/adm_quad.toml -D variant=shift --only placement,power,ir,goals \
	      -j $(SIGNOFF_AUX_JOBS) --out $(SIGNOFF_DIR)/adm_quad-shift ) & \
	wait

# The top's sign-off beside its shift variant and the own checks, on the
# partition's finished sign-off
signoff-checks-top:
	@mkdir -p $(SIGNOFF_DIR)
	( $(STEP) signoff-calpe_adm signoff run signoff/calpe_adm.toml -j $(SIGNOFF_RUN_JOBS) \
	      --out $(SIGNOFF_DIR)/calpe_adm ) & \
	( $(STEP) signoff-calpe_adm-shift signoff run signoff/calpe_adm.toml -D variant=shift --only power,ir \
	      -j $(SIGNOFF_AUX_JOBS) --out $(SIGNOFF_DIR)/calpe_adm-shift ; \
	  $(STEP) bump-sources cmp build/calpe_adm/bumps/power_sources.toml signoff/calpe_adm.sources.toml ; \
	  $(STEP) flat-timing $(MAKE) -j4 DESIGN=calpe_adm FLAT_THREADS=1 flat-timing ; \
	  $(STEP) shift-groups $(MAKE) DESIGN=calpe_adm shift-groups ; \
	  $(STEP) check-routed $(MAKE) DESIGN=calpe_adm check-routed ; \
	  $(STEP) slvt-share $(ODB_PYTHON) scripts/slvt_share.py --partition build/adm_quad/6_final.odb \
	      --top build/calpe_adm/6_final.odb ; \
	  $(STEP) four-state $(PYTHON) scripts/four_state_check.py ; \
	  $(STEP) scan-select-proof $(MAKE) scan-select-proof ; \
	  $(STEP) scan-sim-quad $(MAKE) scan-sim-quad ; \
	  $(STEP) scan-sim-top $(MAKE) scan-sim-top ; \
	  $(STEP) top-scandef-rules $(MAKE) DESIGN=calpe_adm build/calpe_adm/calpe_adm.scandef ; \
	  echo "Self-tests: each check must fail on its planted fault" ; \
	  $(STEP) own-checks-selftest $(MAKE) DESIGN=calpe_adm own-checks-selftest ; \
	  $(STEP) scan-select-plant $(MAKE) scan-select-proof-plant ; \
	  $(STEP) scan-sim-plant $(MAKE) scan-sim-plant ; \
	  $(STEP) four-state-plant $(PYTHON) scripts/four_state_check.py --plant ; \
	  $(STEP) top-scandef-plant $(MAKE) DESIGN=calpe_adm top-scandef-plant ; \
	  $(STEP) slvt-share-plant $(MAKE) DESIGN=calpe_adm slvt-share-plant ) & \
	wait
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff: signoff-build
	$(MAKE) signoff-checks
