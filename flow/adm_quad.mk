# ---------------------------------------------------------------------------
# adm_quad.mk  Flow settings of the partition adm_quad
# ---------------------------------------------------------------------------

DESIGN_JSON         := designs/adm_quad.json
MACROS              := fakeregfile_32x46 fakeram_32x46
SDC_FILE            := constraints/adm_quad_func.sdc
SCAN_ENABLE         := scan_en
CLOCK_PERIOD_PS     := 800

# ===========================================================================
# Synthesis
# ===========================================================================

VT_LIST             := LVT RVT SLVT
DONT_USE            := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR*
ABC_LOAD_FF         := 3.9
SLVT_LIMIT_PCT      := 28

# ===========================================================================
# Floorplan
# ===========================================================================

# Utilization counts cells, taps and macros over the core. The core is
# sized for the routed partition from the synthesized area, with the scan
# flops at their own size and a share for everything that the back end
# adds: taps and repair buffers at placement, the clock tree and hold
# buffers after it. Run Q11 measured 22.5% of the synthesized cell area
# for all of these together (57.0% routed in a core sized with 15%).
# At placement the tree and hold buffers are still to come, so the
# floorplan check allows BACKEND_ROOM_PCT points below the target there.
CORE_UTILIZATION    := 54
UTILIZATION_TOL     := 2
BACKEND_ROOM_PCT    := 3
PLACE_GROWTH_PCT    := 22
CORE_ASPECT         := 1.275
CORE_MARGIN         := 1.08
ROUTING_LAYERS      := M1 M6
SIGNAL_LAYERS       := M2 M6

# Lanes stand west to east, each with its two macros in one column on its
# east side, counter macro to the north.
LANES               := 4
MACRO_ORIENT        := R0
MACRO_COLUMN_Y      := 0.55
MACRO_HALO          := 1.08 0.54
HOLD_PINS_BUFFERS   := 5
HOLD_BAND_DENSITY   := 0.40

# ===========================================================================
# Pins
# ===========================================================================

PIN_LAYER           := M5
PIN_LENGTH          := 0.48
PINS_NORTH          := rst scan_en scan_in scan_out bc_bitmap bc_size bc_class \
                       pool_free pool_delta pool_underflow wb_charge clk srv_mask \
                       cfg_valid cfg_op cfg_port cfg_queue cfg_wdata cfg_done cfg_rdata
PINS_SOUTH          := rel_valid rel_data rel_ready

# ===========================================================================
# Power grid
# ===========================================================================

TAP_DISTANCE        := 25
STRAPS_PER_LANE     := 4
STRAP_M6_PITCH      := 5.40
MACRO_STRAP_PITCH   := 1.20
MACRO_STRAP_WIDTH   := 0.312

# ===========================================================================
# Placement
# ===========================================================================

PLACE_DENSITY       := 0.62
