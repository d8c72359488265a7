# ---------------------------------------------------------------------------
# eco.tcl  Top timing ECO on the routed database
# ---------------------------------------------------------------------------

# The stage runs twice: on the routed database (5_3_eco) and once more on
# the routed ECO's database (5_5_vt_eco), whose hold pads and slew steps
# cost setup once extracted. ECO_INPUT and ECO_NAME name them.
set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set eco_name   [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_3_eco"}]
set input_db   $stage_dir/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set ::clock_tree_built 1
set ::sdc_after_parasitics 1
source flow/common/corners.tcl
source flow/common/slack.tcl

# ===========================================================================
# Extracted timing
# ===========================================================================

# The last misses are judged on extracted parasitics, as sign-off sees them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stage_dir/${eco_name}_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/${eco_name}_before.spef
}
read_constraints
report_port_references
set summary [open $report_dir/${eco_name}_before.txt w]
puts $summary [corner_slack extracted]
close $summary

# ===========================================================================
# Repair
# ===========================================================================

# Only threshold-voltage swaps, which keep each cell's footprint and pins,
# so every wire stays as routed. Hold is left as routed, because its
# margin alone drew 90 buffers and a new detailed route of 262 nets.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

# Hold buffers keep their threshold voltage, so that a swap for setup
# cannot undo a hold repair. A swap without the incremental global router
# set up stopped in its net callback (signal 11 in addDirtyNet), so the
# router is started first.
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -start_incremental
# The moves are limited to threshold-voltage swaps. With the skip options
# alone, repair still sized an inverter up (INVx2 to INVx3 in run T6), and
# the move sequence alone still sized six cells up in its last pass.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# The swaps are written out and applied to the routed database by odb
# alone, because any swap in this session, with the global router set up
# or not, took the wires off the swapped cells' nets (20 nets) or stopped
# in the router's net callback (signal 11 in addDirtyNet).
set swaps [open $stage_dir/${eco_name}_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "ECO added $name"
    }
    set old [dict get $before $name]
    set new [$inst getMaster]
    if {[$old getName] eq [$new getName]} continue
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "ECO changed the footprint of $name from [$old getName] to [$new getName]"
    }
    puts $swaps "$name [$new getName]"
    incr swapped
}
close $swaps
if {[dict size $before] != [llength [$block getInsts]]} {
    error "ECO removed cells"
}
puts "ECO: $swapped cells to swap to another threshold voltage"
