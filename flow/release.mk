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
# The build that a check reads: releases 1.0 and 1.1 are built in a clone
# of their own commits (see the README), so a check names that clone.
MANIFEST_ROOT   ?= .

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
        build/adm_quad_eco/$(file)) \
    build/calpe_adm/1_synth.v \
    $(foreach file,6_final.v 6_final.def 6_final.spef 6_final.gds calpe_adm.scandef,build/calpe_adm_eco/$(file)) \
    $(HANDOFF_FILES)

# Release 1.2 and 1.3: both levels of the main flow with the partition's
# views, and the hand-off views.
RELEASE_1.2_FILES := \
    $(foreach file,1_synth.v 6_final.v 6_final.def 6_final.spef 6_final.gds adm_quad.scandef \
        views/adm_quad.lef views/adm_quad_slow.lib views/adm_quad_typical.lib views/adm_quad_fast.lib, \
        build/adm_quad/$(file)) \
    $(foreach file,1_synth.v 6_final.v 6_final.def 6_final.spef 6_final.gds calpe_adm.scandef, \
        build/calpe_adm/$(file)) \
    $(HANDOFF_FILES)

RELEASE_1.3_FILES := $(RELEASE_1.2_FILES)

RELEASES := 1.0 1.1 1.2 1.3

.PHONY: $(foreach release,$(RELEASES),release-manifest-$(release) release-manifest-check-$(release))

# Static pattern rules, since make looks for no implicit rule for a phony
# target. Writes the manifest. Run once, on the release run's build, with
# MANIFEST_SOURCE naming that run.
$(foreach release,$(RELEASES),release-manifest-$(release)): release-manifest-%:
	@mkdir -p $(MANIFEST_DIR)
	$(MANIFEST) write --release $* --source "$(MANIFEST_SOURCE)" --out $(MANIFEST_DIR)/release-$*.manifest \
	    $(RELEASE_$*_FILES)

# Fails on any file missing or different, and on a planted change missed.
$(foreach release,$(RELEASES),release-manifest-check-$(release)): release-manifest-check-%:
	$(MANIFEST) check $(MANIFEST_DIR)/release-$*.manifest --root $(MANIFEST_ROOT) --plant
