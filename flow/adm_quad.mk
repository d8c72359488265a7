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

# ABC maps the logic between registers against a target below the period:
# the scan flop's clock-to-output and setup, the clock uncertainty, the
# 5% derate and the wires take about 200 ps of the 800. Mapped against
# the whole period, the release subtraction's compare became a ripple of
# MAJ cells, and the routed partition of the folded release 1.1 sources
# missed setup by 25 ps on the counter words' write-back. Against 600 ps
# that write-back still ran through eleven MAJ cells, and run Q24 missed
# setup by 18.5 ps on it in one lane, whose launch clock came 25 ps after
# its capture clock, so ABC maps against 560 ps.
ABC_DELAY_PS        := 560
SLVT_LIMIT_PCT      := 28

# ===========================================================================
# Floorplan
# ===========================================================================

# Utilization counts cells, taps and macros over the core. The core is
# sized for the routed partition from the synthesized area, with the scan
# flops at their own size and a share for everything that the back end
# adds: taps and repair buffers at placement, the clock tree and hold
# buffers after it. Run Q11 measured 22.5% of the synthesized cell area
# for all of these together (57.0% routed in a core sized with 15%). The
# tree of release 1.2 has 190 buffers in place of 1,144 buffers and dummy
# loads, and its gated registers no feedback multiplexers, so run Q20
# measured 14.1%: 50.9% routed in a core sized with 22%.
# At placement the tree and hold buffers are still to come, so the
# floorplan check allows BACKEND_ROOM_PCT points below the target there.
CORE_UTILIZATION    := 54
# The outline of run Q23 (die 86.832 x 108.27 um) stays while the routed
# utilization stays within 53 to 55%, so the top's floorplan holds.
CORE_SIZE           := 84.672 106.11
UTILIZATION_TOL     := 2
BACKEND_ROOM_PCT    := 3
PLACE_GROWTH_PCT    := 14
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

# ===========================================================================
# Clock tree and hold repair
# ===========================================================================

# Release 1.1's tree builder chose leaf clusters of 10 sinks within 50 um:
# 668 buffers and 476 dummy loads for 5,044 flops, and the clock group was
# 7.9 of the 17.4 mW that the partition's standard cells draw at peak load.
# Clusters of up to 30 sinks within 80 um and no dummy loads left 190
# buffers, and the estimate of the clock group on the tree's database fell
# from 8.0 to 3.6 mW, and sign-off's clock group of the routed partition
# from 7.9 to 3.5 mW (runs Q17 and Q18).
CTS_CLUSTER_SIZE     := 30
CTS_CLUSTER_DIAMETER := 80
CTS_DUMMY_LOADS      := 0

# Four in five hold buffers stand on scan inputs. Hold repair alone may use
# HB1xp67, whose internal energy is half that of BUFx2 and whose input
# capacitance is 0.32 fF against 0.53, and whose area is 0.058 um2 against
# 0.073. The hold buffers drew little at peak load all the same: 0.083 mW
# in run Q17 and 0.045 mW in run Q18.
HOLD_CELLS           := HB1xp67_ASAP7_75t_R

# A clock gate drives its flops with no tree below it and joins the tree
# CTS_GATE_LEVELS buffers above their leaf. ICGx4 with 23 flops reached
# 85 ps of clock slew at TT and clocked its flops 43 ps after the flops of
# the leaves (run Q20), so the gates drive at most 12 flops and are ICGx5.
# The 83 gates then loaded the four nets two levels above the leaves with
# up to 36 pins, 125 ps of slew and 310 ps of insertion delay (stopped run
# Q21), and one of the sixteen nets one level above with 34 pins (stopped
# run Q22). Each group of up to six gates on a net two levels above the
# leaves is therefore fed by a buffer of its own, whose delay and the
# gate's stand for the last two levels of the tree.
CTS_GATE_CELL        := ICGx5_ASAP7_75t_R
CTS_GATE_LEVELS      := 2
CTS_GATE_FANOUT      := 6
CTS_GATE_BUFFER      := BUFx8_ASAP7_75t_L

# A memory's clock buffer draws about 36 uW at peak load. Run Q25 put
# clkbuf_memory_4 0.3 um from a leaf buffer and 1.5 um from a BUFx12 of the
# tree, and its static drop reached 0.707% on VSS against 0.6%; a trial
# that moved the eight buffers 4 um clear read 0.548%. The clock-tree stage
# keeps each one this far (centre to centre) from every other clock cell,
# with half a micron for the legalization of the tree's buffers.
MEMORY_BUFFER_CLEARANCE := 4.5

# ECO stage
# The routed ECO puts a scan flop into RVT where every path into and out
# of it keeps this slack at both corners. An RVT flop's clock pin draws
# about 3% less than an LVT one at peak load (4,874 flops on run Q23's
# routed database, with 5.1 ps of setup left after the set-backs).
FLOP_RVT_MARGIN      := 25
