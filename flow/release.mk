# ---------------------------------------------------------------------------
# release.mk  Manifests of the releases' files, and a build checked against
#             them
# ---------------------------------------------------------------------------

# scripts/release_manifest.py digests each file (SPEF without its date line,
# GDS without its dates). A release's manifest is written once from its
# release run and committed; a later build is checked against it, and the
# check also shows on copies of the build's files that it catches a planted
# change.
MANIFEST_DIR    := runs/manifests
MANIFEST        := $(PYTHON) scripts/release_manifest.py
MANIFEST_SOURCE ?= make release-manifest-$* in $(CURDIR)

# Release 1.0: netlists, DEF, SPEF, GDS and scan definitions of both levels,
# with the partition's abstract and timing views.
RELEASE_1.0_FILES := \
    $(foreach file,1_synth.v 6_final.v 6_final.def 6_final.spef 6_final.gds adm_quad.scandef \
        views/adm_quad.lef views/adm_quad_slow.lib views/adm_quad_typical.lib views/adm_quad_fast.lib, \
        build/adm_quad/$(file)) \
    $(foreach file,1_synth.v 6_final.v 6_final.def 6_final.spef 6_final.gds calpe_adm.scandef, \
        build/calpe_adm/$(file))

# Release 1.1: the ECO's partition with its views, the top's synthesis and
# its copy in the ECO's folder, and the hand-off views (make handoff).
RELEASE_1.1_FILES := \
    $(foreach file,1_synth.v 6_final.v 6_final.def 6_final.spef 6_final.gds adm_quad.scandef \
        views/adm_quad.lef views/adm_quad_slow.lib views/adm_quad_typical.lib views/adm_quad_fast.lib, \
        $(ECO_QUAD_DIR)/$(file)) \
    build/calpe_adm/1_synth.v \
    $(foreach file,6_final.v 6_final.def 6_final.spef 6_final.gds calpe_adm.scandef,$(ECO_TOP_DIR)/$(file)) \
    $(HANDOFF_FILES)

.PHONY: release-manifest-1.0 release-manifest-1.1 release-manifest-check-1.0 release-manifest-check-1.1

# Static pattern rules, since make looks for no implicit rule for a phony
# target. Writes the manifest. Run once, on the release run's build, with
# MANIFEST_SOURCE naming that run.
release-manifest-1.0 release-manifest-1.1: release-manifest-%:
	@mkdir -p $(MANIFEST_DIR)
	$(MANIFEST) write --release $* --source "$(MANIFEST_SOURCE)" --out $(MANIFEST_DIR)/release-$*.manifest \
	    $(RELEASE_$*_FILES)

# Fails on any file missing or different, and on a planted change missed.
release-manifest-check-1.0 release-manifest-check-1.1: release-manifest-check-%:
	$(MANIFEST) check $(MANIFEST_DIR)/release-$*.manifest --plant
