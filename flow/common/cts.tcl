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
# A memory's clock buffer draws about 36 uW at peak load, twice a leaf
# buffer, mostly to switch the memory's clock pins. Standing on the leaf
# buffer beside the macro's halo, at the end of a row whose last strap via
# was 2.2 um away, it took the static drop on VSS to 0.68% (run Q20), over
# the partition's 0.6%. It therefore stands under the M5 strap nearest the
# leaf buffer, where the rails meet the grid.
# Straps of the memories' own grid, over the macros and their halos, are
# left out, since a buffer there would be legalized off them.
set dbu_um [[ord::get_db_block] getDbUnitsPerMicron]
lassign $::env(MACRO_HALO) halo_x halo_y
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - round($halo_x * $dbu_um)}] [expr {[$box yMin] - round($halo_y * $dbu_um)}] \
                              [expr {[$box xMax] + round($halo_x * $dbu_um)}] [expr {[$box yMax] + round($halo_y * $dbu_um)}]]
    }
}
set strap_x {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} continue
            set blocked 0
            foreach area $keep_out {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set strap_x [lsort -integer -unique $strap_x]
if {![llength $strap_x]} {
    error "no M5 straps found for the memories' clock buffers"
}
proc nearest_strap {x} {
    set best [lindex $::strap_x 0]
    foreach candidate $::strap_x {
        if {abs($candidate - $x) < abs($best - $x)} {
            set best $candidate
        }
    }
    return $best
}

# With CTS_GATE_FANOUT set, the clock gates that share the net
# CTS_GATE_LEVELS above their leaves are fed in groups of that many, in
# order along x, each group by a buffer of its own (CTS_GATE_BUFFER) at its
# centre. Hung straight on the nets one level above the leaves, 83 gates
# loaded one of them with 34 pins and 99 ps of slew, and clocked their
# flops 48 ps after the leaves' flops (stopped run Q22).
set gate_fanout 0
if {[info exists ::env(CTS_GATE_FANOUT)] && $::env(CTS_GATE_FANOUT) ne ""} {
    set gate_fanout $::env(CTS_GATE_FANOUT)
}
set gate_groups [dict create]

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
    if {$kind eq "gate" && $gate_fanout > 0} {
        set source [climb $net $::env(CTS_GATE_LEVELS)]
        $cell swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
        dict lappend gate_groups [$source getName] [list $iterm $x $y]
        continue
    } elseif {$kind eq "gate"} {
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
        lassign [$leaf_driver getLocation] leaf_x leaf_y
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {[nearest_strap [expr {$leaf_x + $width / 2}]] - $width / 2}] $leaf_y
        $buffer setPlacementStatus PLACED
        dict set memory_nets [$cell getName] $net
    }
    $iterm connect $net
    puts [format "%-64s on %s, leaf %.1f um away" "[$cell getName]/[[$iterm getMTerm] getName]" \
        [$net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set gate_buffers 0
dict for {source_name members} $gate_groups {
    set source [$block findNet $source_name]
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $gate_fanout} {
        set chunk [lrange $members $first [expr {$first + $gate_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $chunk {
            lassign $member iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name "clkbuf_gates_$gate_buffers"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_GATE_BUFFER)] $name]
        [$buffer findITerm A] connect $source
        set net [odb::dbNet_create $block "clknet_gates_$gate_buffers"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set width [[$buffer getMaster] getWidth]
        set centre_x [expr {round($sum_x / [llength $chunk])}]
        $buffer setLocation [expr {[nearest_strap $centre_x] - $width / 2}] [expr {round($sum_y / [llength $chunk])}]
        $buffer setPlacementStatus PLACED
        foreach member $chunk {
            lassign $member iterm
            $iterm connect $net
        }
        puts [format "%s on %s drives %d clock gates" $name $source_name [llength $chunk]]
        incr gate_buffers
    }
}

# ===========================================================================
# Memory clock buffers clear of the other clock cells
# ===========================================================================

# Standing beside its leaf buffer, clkbuf_memory_4 was 0.3 um from a leaf
# buffer and 1.5 um from a BUFx12 of the tree in run Q25, and the static
# drop there reached 0.707% on VSS against the partition's 0.6%. Moved 4 um
# clear after hold repair, in a routed ECO, the drop fell to 0.548% but hold
# missed by 0.7 ps at FF. Here, before the tree's buffers are legalized and
# before any repair, each memory clock buffer goes to the nearest position
# under an M5 strap, outside the macros' halos, whose centre stands at least
# MEMORY_BUFFER_CLEARANCE um from every other clock cell (tree buffers,
# clock gates, their buffers and the other memory buffers). It is held
# FIRM through this stage's legalizations, so the cells around it make way,
# and repair sees its final position.
set clearance 0
if {[info exists ::env(MEMORY_BUFFER_CLEARANCE)] && $::env(MEMORY_BUFFER_CLEARANCE) ne ""} {
    set clearance [expr {round($::env(MEMORY_BUFFER_CLEARANCE) * $dbu_um)}]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc clock_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend cells $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}
proc nearest_clock_cell {inst x y cells} {
    set best 1e18
    set best_name ""
    foreach other $cells {
        if {$other eq $inst} continue
        lassign [inst_centre $other] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$distance < $best} {
            set best $distance
            set best_name [$other getName]
        }
    }
    return [list $best $best_name]
}
set memory_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_memory_* [$inst getName]]} {
        lappend memory_buffers $inst
    }
}
if {$clearance > 0} {
    set cells [clock_cells $block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} {
            lappend fixed [$inst getBBox]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
    }
    foreach inst [lsort -dictionary $memory_buffers] {
        lassign [inst_centre $inst] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best {}
        set best_distance 0
        foreach sx $strap_x {
            if {abs($sx - $x) > 6 * $clearance} continue
            foreach row $rows {
                lassign $row rx0 rx1 ry orient site
                if {abs($ry + $height / 2.0 - $y) > 6 * $clearance} continue
                set x0 [expr {$rx0 + round(($sx - $width / 2.0 - $rx0) / double($site)) * $site}]
                set x1 [expr {$x0 + $width}]
                set y1 [expr {$ry + $height}]
                if {$x0 < $rx0 || $x1 > $rx1} continue
                set blocked 0
                foreach area $keep_out {
                    lassign $area a0 b0 a1 b1
                    if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $ry < $b1} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} continue
                foreach box $fixed {
                    if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $ry < [$box yMax]} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} continue
                set cx [expr {$x0 + $width / 2.0}]
                set cy [expr {$ry + $height / 2.0}]
                if {[lindex [nearest_clock_cell $inst $cx $cy $cells] 0] < $clearance} continue
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best [list $x0 $ry $orient]
                    set best_distance $distance
                }
            }
        }
        if {$best eq {}} {
            error "no position under a strap [expr {double($clearance) / $dbu_um}] um clear of other clock cells for [$inst getName]"
        }
        lassign $best x0 y0 orient
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus FIRM
        lappend fixed [$inst getBBox]
        puts [format "%s moved %.2f um to (%.3f, %.3f), clear of other clock cells" [$inst getName] \
            [expr {$best_distance / $dbu_um}] [expr {double($x0) / $dbu_um}] [expr {double($y0) / $dbu_um}]]
    }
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

# Each memory clock buffer's nearest other clock cell once all is legal
set cells [clock_cells $block]
set spacing [open $report_dir/4_cts_memory_buffers.txt w]
puts $spacing "# memory clock buffer, centre (um), nearest other clock cell, distance (um)"
foreach inst [lsort -dictionary $memory_buffers] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
    lassign [inst_centre $inst] x y
    lassign [nearest_clock_cell $inst $x $y $cells] distance name
    puts $spacing [format "%s %.3f %.3f %s %.2f" [$inst getName] [expr {$x / $dbu_um}] [expr {$y / $dbu_um}] $name [expr {$distance / $dbu_um}]]
}
close $spacing

estimate_parasitics -placement
stage_reports 4_cts
write_db $stage_dir/4_cts.odb
