# ---------------------------------------------------------------------------
# cts.tcl  Register clock tree and repair at both corners
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/4_1_scan.odb
source flow/common/corners.tcl
source flow/common/slack.tcl

# The new scan port buffers stand at their pins and need legal sites.
detailed_placement

# ===========================================================================
# Macro-tree sinks
# ===========================================================================

# The tree builder puts the memories and the release FIFOs' clock gates on
# a macro tree of its own, which here arrived 190 ps before the register
# tree. Their clock pins are taken off the clock net and joined to the
# register tree once it is built.
set block [ord::get_db_block]
set lifted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind memory
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $::env(CLOCK_PORT)} continue
        lappend lifted [list $kind $iterm]
        $iterm disconnect
    }
}
puts "Clock pins taken off the tree: [llength $lifted]"

# ===========================================================================
# Clock tree
# ===========================================================================

# The tree is built without non-default rules, because repair_timing
# after the tree can stop with ODB-0445 on them. A level may set the size
# and diameter of the leaf clusters, and leave out the dummy loads that
# the builder adds to balance its branches.
set cts_options {}
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
    lappend cts_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
    lappend cts_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_DUMMY_LOADS)] && $::env(CTS_DUMMY_LOADS) eq "0"} {
    lappend cts_options -dont_use_dummy_load
}
puts "Clock tree options: $cts_options"
clock_tree_synthesis \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -buf_list  $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -apply_ndr none \
    {*}$cts_options

# ===========================================================================
# Macro-tree sinks on the register tree
# ===========================================================================

# A leaf is a net from a tree buffer to flop clock pins. A memory gets a
# buffer of its own beside the leaf buffer that stands nearest, fed from
# the same net, because both register-file clock pins on a leaf took its
# flops past 60 ps of clock slew at TT. A clock gate drives its 19 flops
# with no tree below it, so it is sized up to CTS_GATE_CELL (an ICGx1 gave
# 157 ps of clock slew at TT) and joins the net CTS_GATE_LEVELS buffers
# above that leaf, which brings its flops level with the rest.
proc climb {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_TO) [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict set leaves [$net getName] [[$driver getInst] getLocation]
}
set memory_nets {}
foreach entry $lifted {
    lassign $entry kind iterm
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    dict for {name location} $leaves {
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set net [$block findNet $best]
    set cell [$iterm getInst]
    if {$kind eq "gate"} {
        set net [climb $net $::env(CTS_GATE_LEVELS)]
        $cell swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
    } elseif {[dict exists $memory_nets [$cell getName]]} {
        set net [dict get $memory_nets [$cell getName]]
    } else {
        set leaf_driver [[$net getFirstOutput] getInst]
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_memory_[dict size $memory_nets]"]
        [$buffer findITerm A] connect [climb $net 1]
        set net [odb::dbNet_create $block "clknet_memory_[dict size $memory_nets]"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$leaf_driver getLocation]
        $buffer setPlacementStatus PLACED
        dict set memory_nets [$cell getName] $net
    }
    $iterm connect $net
    puts [format "%-64s on %s, leaf %.1f um away" "[$cell getName]/[[$iterm getMTerm] getName]" \
        [$net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ===========================================================================
# Repair after the tree
# ===========================================================================

# Port budgets count from the mean clock arrival once the tree exists, so
# the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set summary [open $report_dir/4_cts_tree_summary.txt w]
puts $summary [corner_slack tree]
close $summary

write_db $stage_dir/4_2_tree.odb

repair_timing -setup -setup_margin 10 -repair_tns 100

# The functional case holds the scan enable at 0, yet the SI checks stay
# timed, so this pass covers hold on the scan paths too.
repair_hold
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
global_connect
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
stage_reports 4_cts
write_db $stage_dir/4_cts.odb
