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

# ===========================================================================
# Flip-flops to RVT where the slack allows
# ===========================================================================

# An RVT scan flop draws about 3% less on its clock pin than the LVT one
# that synthesis maps, and is slower from clock to output. Where every
# path into and out of a flop keeps FLOP_RVT_MARGIN at both corners, it
# takes the RVT cell of the same footprint. Swaps that leave any path under
# the setup ECO margin, or hold under zero, are set back on both ends of
# that path until none is left. Paths that missed before the swaps hold
# no swapped flop, since those had less than the margin.
if {[info exists ::env(FLOP_RVT_MARGIN)] && $::env(FLOP_RVT_MARGIN) ne ""} {
    set margin $::env(FLOP_RVT_MARGIN)
    set setup_floor $::env(ECO_SETUP_MARGIN)
    set hold_floor  0.0
    set flop_swaps  {}
    foreach cell [get_cells *] {
        set lvt [get_property $cell ref_name]
        if {![string match SDFH*_ASAP7_75t_L $lvt]} continue
        set worst_setup 1e9
        set worst_hold  1e9
        foreach pin [get_pins -of_objects $cell] {
            set port [get_property $pin lib_pin_name]
            if {$port in {CLK SE}} continue
            set setup [get_property $pin slack_max]
            if {[string is double -strict $setup] && $setup < $worst_setup} {
                set worst_setup $setup
            }
            if {$port eq "D"} {
                set hold [get_property $pin slack_min]
                if {[string is double -strict $hold] && $hold < $worst_hold} {
                    set worst_hold $hold
                }
            }
        }
        if {$worst_setup < $margin || $worst_hold < 0.0} continue
        set rvt [string replace $lvt end end R]
        dict set flop_swaps [get_full_name $cell] [list $lvt $rvt]
    }
    dict for {name masters} $flop_swaps {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
    }
    puts "ECO: [dict size $flop_swaps] flops to RVT with $margin ps or more"

    for {set round 1} {$round <= 30} {incr round} {
        set undo {}
        foreach {kind floor} [list max $setup_floor min $hold_floor] {
            foreach path [find_timing_paths -path_delay $kind -slack_max [expr {$floor - 0.01}] \
                              -group_path_count 5000 -endpoint_path_count 1] {
                foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
                    if {[catch {get_cells -quiet -of_objects $point} cell] || $cell eq ""} continue
                    set name [get_full_name $cell]
                    if {[dict exists $flop_swaps $name]} {
                        dict set undo $name 1
                    }
                }
            }
        }
        if {[dict size $undo] == 0} break
        foreach name [dict keys $undo] {
            set lvt [lindex [dict get $flop_swaps $name] 0]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$lvt] 0]
            dict unset flop_swaps $name
        }
        puts "ECO: round $round set back [dict size $undo] flops"
    }
    puts "ECO: [dict size $flop_swaps] flops kept in RVT"
    puts [corner_slack flop_rvt]
}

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
