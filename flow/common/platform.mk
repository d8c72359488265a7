# ---------------------------------------------------------------------------
# platform.mk  ASAP7 views and run-time copies
# ---------------------------------------------------------------------------

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY := build/platform

# ===========================================================================
# Threshold voltages
# ===========================================================================

# The first Vt gives the flops, ties and clock buffers.
VT_LIST       ?= LVT RVT SLVT
PRIMARY_VT    := $(word 1,$(VT_LIST))
vt_tag         = $(patsubst %VT,%,$(1))
PRIMARY_TAG   := $(call vt_tag,$(PRIMARY_VT))

# ===========================================================================
# Physical views
# ===========================================================================

TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS     = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SITE          := asap7sc7p5t
TRACKS_TCL    := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL        := $(PLATFORM_DIR)/setRC.tcl

# ===========================================================================
# Timing views at the slow corner
# ===========================================================================

# The kit ships most Liberty files compressed, so every run reads the
# plain copies under build/platform.
CORNER        ?= SS
lib_groups     = AO_$(1)_$(CORNER)_nldm_211120 INVBUF_$(1)_$(CORNER)_nldm_220122 \
                 OA_$(1)_$(CORNER)_nldm_211120 SIMPLE_$(1)_$(CORNER)_nldm_211120 \
                 SEQ_$(1)_$(CORNER)_nldm_220123
CELL_LIBS     := $(foreach vt,$(VT_LIST),$(foreach group,$(call lib_groups,$(vt)),$(PLATFORM_COPY)/lib/asap7sc7p5t_$(group).lib))
DFF_LIB       := $(PLATFORM_COPY)/lib/asap7sc7p5t_SEQ_$(PRIMARY_VT)_$(CORNER)_nldm_220123.lib
MACRO_LIBS     = $(foreach macro,$(MACROS),$(PLATFORM_COPY)/lib/$(macro).lib)

# ===========================================================================
# Cell choice
# ===========================================================================

# DFFHQx4 has no scan twin, and the ICG and SDF cells are placed by hand or
# by the scan swap only.
DONT_USE      ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TIE_HI        := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LO        := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
DRIVER_CELL   := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
TAP_CELL      := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
SCAN_FROM     := DFFHQNx1_ASAP7_75t_$(PRIMARY_TAG)
SCAN_TO       := SDFHx1_ASAP7_75t_$(PRIMARY_TAG)
