# ---------------------------------------------------------------------------
# calpe_adm.mk  Flow settings of the top level calpe_adm
# ---------------------------------------------------------------------------

DESIGN_JSON         := design.json
PARTITION           := adm_quad
PARTITION_COUNT     := 8
SDC_FILE            := constraints/calpe_adm_func.sdc
CLOCK_PERIOD_PS     := 800

# The partition is read as its abstract and timing model, so its own RTL
# stays out of the top's synthesis.
PARTITION_RTL       := rtl/adm_quad.sv rtl/adm_lane.sv rtl/adm_rel_fifo.sv \
                       rtl/adm_counter_ram.sv rtl/adm_profile_ram.sv
RTL_FILES           := $(filter-out $(PARTITION_RTL), \
                       $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
MACROS              :=

# Views of the placed partition, one Liberty file a corner
QUAD_VIEWS          ?= build/adm_quad/views
QUAD_LEF            := $(QUAD_VIEWS)/adm_quad.lef
QUAD_LIB            := $(QUAD_VIEWS)/adm_quad_slow.lib

# ===========================================================================
# Synthesis
# ===========================================================================

VT_LIST             := LVT RVT SLVT

# The reset synchronizers keep their asynchronous clear, so DFFASR stays
# allowed here.
DONT_USE            := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ABC_LOAD_FF         := 3.9
SLVT_LIMIT_PCT      := 28

# ===========================================================================
# Scan
# ===========================================================================

# Synchronizer stages, the scan enable's retiming flop and the shift clock
# dividers stay plain flops, off the chains. The dividers run on core_clk
# and make the shift clocks, so a chain through them would stop its own
# clocks. The enable is the retimed one.
SCAN_EXCLUDE        := *sync.* *scan_en_retime* u_test_clock.*
SCAN_NET            := scan_en_core*

# ===========================================================================
# Floorplan
# ===========================================================================

# Partitions stand in one row, west to east, on the grid of sites and M5
# tracks. All top cells live in the north strip, which also carries every
# east-west bus on M2 to M6. At 15 um it kept 34,325 overflows in global
# routing and at 18 um it still needed extra iterations, while at 24 um
# it routes with none. The west and east margins keep the die at 6:1:
# 30.5 and 31 um around the partitions of releases 1.0 and 1.1 (88.56 x
# 113.13 um), and 23 and 22.5 um around those of release 1.2 (86.832 x
# 108.27 um), whose outline was derived again at 54% of its measured area.
MACRO_GRID          := 0.432
ROW_HEIGHT          := 0.27
CHANNEL_WIDTH       := 10
CHANNEL_LIMIT       := 12
SOUTH_STRIP         := 3
NORTH_STRIP         := 24
NORTH_HALO          := 0.27
WEST_MARGIN         := 23
CORE_MARGIN         := 0.54
EAST_MARGIN         := 22.5
PARTITION_HALO      := 0.54
SPINE_SPAN          := 90
CLOCK_SPAN          := 40
SIGNAL_LAYERS       := M2 M7

# The strip's rows are far below the partitions' density, so global
# routing keeps 85% of each layer's tracks in place of the flow's 75%.
ROUTE_ADJUST        := 0.15

# Detailed routing of the top took 15 to 20 minutes an iteration on six
# threads (run T5).
ROUTE_CORES         := 12

# Hold margin at global route. The extracted clock trees took up to 48 ps
# of it in run T7, but a margin of 50 ps left the repair running for over
# ten minutes on 2,223 endpoints.
GRT_HOLD_MARGIN     := 25
export GRT_HOLD_MARGIN

# Hold margin of the routed ECO. With 5 ps, run T9 still read -1.8 ps at FF
# on the release inputs once the ECO's wires were extracted.
ECO_HOLD_MARGIN     := 10

# The routed ECO pads the shift groups' clocks on extraction first.
ECO_CLOCK_TCL       := flow/calpe_adm/eco_groups.tcl

# The routed top gets threshold-voltage swaps for setup, by its own script,
# before the routed ECO and once more after it (flow/calpe_adm/backend.mk).
ECO_TCL             := flow/calpe_adm/eco.tcl
FINISH_DB           := 5_5_vt_eco.odb

# ===========================================================================
# Pins
# ===========================================================================

# North and south pins stand on M5 every fourth track, west pins on M4
# every eighth track.
PIN_LENGTH          := 0.48
NORTH_PIN_LAYER     := M5
NORTH_PIN_STEP      := 0.192
SOUTH_PIN_LAYER     := M5
SOUTH_PIN_STEP      := 0.192
WEST_PIN_LAYER      := M4
WEST_PIN_STEP       := 0.384
PINS_NORTH          := core_clk core_rst_n desc_valid desc_data desc_ready dec_valid dec_data
PINS_WEST           := fabric_clk fabric_rst_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize \
                       ahb_hready ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp \
                       test_mode scan_en scan_in scan_out shift_clk_out
PINS_SOUTH          := rel%_valid rel%_data rel%_ready

# ===========================================================================
# Power grid
# ===========================================================================

# Each rail's bumps lie on a 50 um grid, and the VSS grid is offset by
# 25 um in x and y. M8 and M9 are meshes of alternating VSS and VDD straps
# 2 um wide (the deck's largest) with the 1 um spacing that the deck asks
# of wide metal, so every pad covers two or three straps of its own net on
# M9. The pad is taken as 16 um square until the package drawing gives it.
# The M7 pitch is 1/36 of the partition pitch, so that a pair straddles
# the middle of every partition: 2.748 um of 98.928 um in releases 1.0 and
# 1.1, 2.7 um of 97.2 um in release 1.2.
TAP_DISTANCE        := 25
BUMP_PITCH          := 50
BUMP_PAD            := 16
STRAP_M5_PITCH      := 2.16
STRAP_M6_PITCH      := 4.32
STRAP_M7_PITCH      := 2.7
STRAP_M7_WIDTH      := 0.544
STRAP_M8_PITCH      := 6
STRAP_M8_WIDTH      := 2.0
STRAP_M9_PITCH      := 6
STRAP_M9_WIDTH      := 2.0

# ===========================================================================
# Placement
# ===========================================================================

# The strip is about a seventh full, so a low target spreads each unit's
# gates, which the east-west buses must cross.
PLACE_DENSITY       := 0.35

# ===========================================================================
# Early power analysis
# ===========================================================================

# First estimate of peak functional power in mW. The cells' 90 mW is
# shared by instance count, 24,000 in each partition and 12,000 in the top.
COUNTER_MACRO_MW    := 1.6
PROFILE_MACRO_MW    := 1.0
PARTITION_CELL_MW   := 10.6
TOP_CELL_MW         := 5.3

# ===========================================================================
# Clock trees
# ===========================================================================

# Trunks from the group muxes at the middle to each group's tree have a
# repeater every 80 um. Groups are balanced with chains of one buffer,
# about 25 ps each at SS with its wire.
CTS_TRUNK_STEP      := 80
CTS_DELAY_BUFFER    := BUFx4_ASAP7_75t_L
CTS_DELAY_STEP_PS   := 25
# A sink farther than this from its leaf buffer (um, Manhattan) moves to
# the nearest leaf of its tree (cts.tcl).
LEAF_REACH          := 40
