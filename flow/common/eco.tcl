# ---------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/5_route.odb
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
write_spef $stage_dir/5_3_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_3_eco_before.spef
}
read_constraints
report_port_references
set summary [open $report_dir/5_3_eco_before.txt w]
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
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

# The swaps are written out and applied to the routed database by odb
# alone, because any swap in this session, with the global router set up
# or not, took the wires off the swapped cells' nets (20 nets) or stopped
# in the router's net callback (signal 11 in addDirtyNet).
set swaps [open $stage_dir/5_3_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "ECO added $name"
    }
    set old [dict get $before $name]
    set new [$inst getMaster]
    if {[$old getName] eq [$new getName]} continue
    # repair_timing -match_cell_footprint still takes a larger drive of the
    # same Liberty footprint (BUFx2 to BUFx3 on the first partition of
    # release 1.2), which would move wires. Such a swap is set back, and the
    # routed ECO that follows may size that cell with incremental routing.
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        puts "ECO: $name kept as [$old getName], since [$new getName] has another size"
        $inst swapMaster $old
        continue
    }
    puts $swaps "$name [$new getName]"
    incr swapped
}
close $swaps
if {[dict size $before] != [llength [$block getInsts]]} {
    error "ECO removed cells"
}
puts "ECO: $swapped cells to swap to another threshold voltage"
