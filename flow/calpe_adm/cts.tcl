# ---------------------------------------------------------------------------
# cts.tcl  Top clock trees balanced to the partitions
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/4_1_scan.odb
if {[info exists ::env(CTS_INPUT)]} {
    set input_db $::env(CTS_INPUT)
}
source flow/common/corners.tcl
source flow/common/slack.tcl

# The scan port buffers and lockup latches stand where they were put, and
# the chains' long hops get buffers. The port buffers are free for this
# pass, since repair stops with RSZ-3006 where a load is dont_touch.
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend port_buffers $inst
        $inst setDoNotTouch 0
    }
}
repair_design
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
detailed_placement -max_displacement {400 200}

# ===========================================================================
# Sinks by shift group
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/calpe_adm/clock_groups.tcl

set insertion [view_insertion [lindex $::env(MACRO_LIBS) 0]]
puts "Partition insertion delay at the slow corner: $insertion ps"

# ===========================================================================
# Clock port and group roots
# ===========================================================================

# A root buffer at the core_clk pin drives the phase counter and the tree
# below, because the bare port took 180 ps and a slew of 310 ps when it
# drove the dividers and muxes.
proc split_net {net name master} {
    set block [ord::get_db_block]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    return $driver
}

set port_net [[$block findBTerm core_clk] getNet]
set root [split_net $port_net core_clk_root $::env(CTS_ROOT_BUFFER)]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [[$root getMaster] getHeight]}]
$root setPlacementStatus PLACED

# Each group's mux and divider flop stand at the middle of the group's two
# partitions, and a symmetric tree of repeaters carries core_clk from the
# middle of the die to the four of them. Every group then has the same
# cells and wire ahead of its mux in both modes, so the groups track
# across corners. With the muxes at the middle and trunks of unequal
# length behind them, groups balanced at SS were 137 ps apart at FF.
set roots [group_roots]

# Leaf points
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
    error "found [llength $partitions] partitions, eight expected"
}
set core       [$block getCoreArea]
set strip_low  [[[lindex $partitions 0 1] getBBox] yMax]
set tree_y     [expr {($strip_low + [$core yMax]) / 2}]
set leaf_x {}
foreach group {0 1 2 3} {
    set west [[lindex $partitions [expr {2 * $group}] 1] getBBox]
    set east [[lindex $partitions [expr {2 * $group + 1}] 1] getBBox]
    lappend leaf_x [expr {([$west xMin] + [$east xMax]) / 2}]
}
set middle_x [expr {([lindex $leaf_x 1] + [lindex $leaf_x 2]) / 2}]

# Divider flops and muxes
proc move_inst {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# A mux moves with its select inverters, the tie cells on its inputs and
# the divider chain behind it. A tie cell left behind drove the shift clock
# output mux's A1 over 280 um in the first try of run T12 (344 ps of slew
# at global route).
proc mux_cluster {mux} {
    set cluster [list $mux]
    foreach pin {A2 B2} {
        set driver [driver_of [[$mux findITerm $pin] getNet]]
        if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            lappend cluster [$driver getInst]
        }
    }
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
            && [llength [[$iterm getNet] getITerms]] == 2} {
            lappend cluster [$driver getInst]
        }
    }
    set net [[$mux findITerm B1] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cluster $inst
        if {[string match DFF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $cluster
}

set row_height [[$root getMaster] getHeight]
foreach group {0 1 2 3 fabric} {
    set leaf [expr {$group eq "fabric" ? 0 : $group}]
    set x [lindex $leaf_x $leaf]
    set y [expr {$tree_y + ($group eq "fabric" ? 2 * $row_height : 0)}]
    foreach inst [mux_cluster [dict get $roots $group]] {
        move_inst $inst $x $y
        set x [expr {$x + 2 * $dbu}]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {u_test_clock\W+u_shift_out_mux\W+u_mux$} [$inst getName]]} {
        set x [lindex $leaf_x 0]
        foreach member [mux_cluster $inst] {
            move_inst $member [expr {$x - 4 * $dbu}] [expr {$tree_y - 2 * $row_height}]
            set x [expr {$x - 2 * $dbu}]
        }
    }
}

# Core clock tree
set tree_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set tree_step   [expr {round($::env(CTS_TRUNK_STEP) * $dbu)}]
set tree_count  0

proc tree_arm {from_net from_x to_x stages} {
    global block tree_master tree_y tree_count
    set net $from_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $tree_master clktree_$tree_count]
        set output [odb::dbNet_create $block clktree_net_$tree_count]
        incr tree_count
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        move_inst $buffer [expr {$from_x + ($to_x - $from_x) * double($stage) / $stages}] $tree_y
        set net $output
    }
    return $net
}

set root_net [[$root findITerm Y] getNet]
set divider_sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
        lappend divider_sinks $iterm
    }
}
set middle_net [tree_arm $root_net [lindex [$root getLocation] 0] $middle_x 1]
set half_span [expr {([lindex $leaf_x 2] - [lindex $leaf_x 0]) / 2.0}]
set arm_stages  [expr {max(1, int(ceil($half_span / $tree_step)))}]
set leaf_stages [expr {max(1, int(ceil($half_span / 2.0 / $tree_step)))}]
foreach side {west east} sign {-1 1} first {0 2} {
    set branch_x [expr {$middle_x + $sign * $half_span}]
    set branch_net [tree_arm $middle_net $middle_x $branch_x $arm_stages]
    foreach group [list $first [expr {$first + 1}]] {
        set leaf_net [tree_arm $branch_net $branch_x [lindex $leaf_x $group] $leaf_stages]
        dict set leaf_nets $group $leaf_net
    }
}

# Each leaf takes its mux's core clock input and its divider flop. The
# phase counter stays on the root at the middle.
foreach iterm $divider_sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    set group ""
    if {[regexp {g_group\W+(\d)\W+u_mux\W+u_mux$} $name -> group] ||
        [regexp {shift_clock\W+(\d)\W} $name -> group]} {
        $iterm disconnect
        $iterm connect [dict get $leaf_nets $group]
    }
}
puts [format "core clock tree: middle at %.1f um, leaves at %s um, %d + %d stages an arm" \
    [expr {$middle_x / double($dbu)}] [lmap x $leaf_x {format %.1f [expr {$x / double($dbu)}]}] \
    $arm_stages $leaf_stages]

# ===========================================================================
# Group branches
# ===========================================================================

# Each group's sinks fall into three sets: its two partitions' clock pins,
# the top's flops in the north strip and the release synchronizers in the
# south strip. The partitions hold 96% of the flops, so their clock comes
# through a branch of its own, built alike for every group: a buffer
# beside the mux, then one arm of repeaters to each clock pin. With the
# partitions all in one orientation and at one pitch, every arm has the
# same cells and the same wire, so the eight pins stay together at every
# corner. The other sets are matched to the partitions' flops afterwards.
# In run T8, where the tree builder also reached the partitions, the
# groups' partition pins spread over 87 ps once extracted, against 22 ps
# in the global route's estimate.
set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set trunk_step   [expr {round($::env(CTS_TRUNK_STEP) * $dbu)}]
set ::south_edge [south_edge]

proc repeater {name input x y} {
    global block trunk_master
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    move_inst $buffer $x $y
    return $output
}


# Longest arm of any group, so that every arm gets the same stage count
set arm_length 0
dict for {group mux} $roots {
    if {$group eq "fabric"} continue
    set pins {}
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(PARTITION)} {
            lappend pins [pin_xy $iterm]
        }
    }
    set middle [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
    foreach pin $pins {
        lassign $pin x y
        set arm_length [expr {max($arm_length, abs($x - $middle) + abs($tree_y - $y))}]
    }
}
set branch_stages [expr {max(1, int(ceil(double($arm_length) / $trunk_step)))}]

dict for {group mux} $roots {
    set net [[$mux findITerm Y] getNet]
    lassign [$mux getLocation] mux_x mux_y
    set partition_pins {}
    set south_sinks {}
    set north_sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
            lappend partition_pins $iterm
        } elseif {[lindex [$inst getLocation] 1] < $::south_edge} {
            lappend south_sinks $iterm
        } else {
            lappend north_sinks $iterm
        }
    }

    # Partition branch
    if {[llength $partition_pins] > 0} {
        set middle 0
        foreach iterm $partition_pins {
            incr middle [lindex [pin_xy $iterm] 0]
        }
        set middle [expr {$middle / [llength $partition_pins]}]
        set branch [repeater clkpart_${group} $net $middle $tree_y]
        foreach iterm $partition_pins {
            lassign [pin_xy $iterm] pin_x pin_y
            set side [expr {$pin_x < $middle ? "west" : "east"}]
            set arm $branch
            for {set stage 1} {$stage <= $branch_stages} {incr stage} {
                if {$stage < $branch_stages} {
                    set x [expr {$middle + ($pin_x - $middle) * double($stage) / $branch_stages}]
                    set y $tree_y
                } else {
                    set x $pin_x
                    set y [expr {$strip_low + $row_height}]
                }
                set arm [repeater clkpart_${group}_${side}_$stage $arm $x $y]
            }
            $iterm disconnect
            $iterm connect $arm
        }
        puts [format "group %-6s partition branch at %.1f um, %d arms of %d stages" $group \
            [expr {$middle / double($dbu)}] [llength $partition_pins] $branch_stages]
    }

    # South strip: a buffer beside the mux, one at the north strip's foot,
    # and one beside the sinks, so the long wire across the partitions'
    # row ends at a buffer input. With the second buffer driving the
    # synchronizers over that wire (103 to 123 um), their clock pins saw
    # 76 to 122 ps of slew at TT against 60 (run T10).
    if {[llength $south_sinks] > 0} {
        set sum_x 0
        set sum_y 0
        foreach iterm $south_sinks {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set south [repeater clksouth_${group}_1 $net $mux_x $mux_y]
        set south [repeater clksouth_${group}_2 $south $mux_x [expr {$strip_low + $row_height}]]
        set south [repeater clksouth_${group}_3 $south [expr {$sum_x / [llength $south_sinks]}] \
            [expr {$sum_y / [llength $south_sinks]}]]
        foreach iterm $south_sinks {
            $iterm disconnect
            $iterm connect $south
        }
        puts [format "group %-6s %d sinks in the south strip" $group [llength $south_sinks]]
    }

    # The north strip's flops get a trunk to their middle, where the tree
    # builder starts their tree. Every set's first buffer stands beside
    # the mux, so the muxes see alike loads. With the trunks' first
    # repeaters 33 to 63 um away, the partition pins of the four groups
    # came out 31 ps apart.
    set sum_x 0
    set sum_y 0
    foreach iterm $north_sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set target_x [expr {$sum_x / [llength $north_sinks]}]
    set target_y [expr {$sum_y / [llength $north_sinks]}]
    set distance [expr {abs($target_x - $mux_x) + abs($target_y - $mux_y)}]
    set stages [expr {max(1, int(ceil(double($distance) / $trunk_step)))}]
    set previous [repeater clktrunk_${group}_1 $net $mux_x $mux_y]
    for {set stage 2} {$stage <= $stages + 1} {incr stage} {
        set fraction [expr {double($stage - 1) / $stages}]
        set x [expr {$mux_x + ($target_x - $mux_x) * $fraction}]
        set y [expr {$mux_y + ($target_y - $mux_y) * $fraction}]
        set previous [repeater clktrunk_${group}_$stage $previous $x $y]
    }
    foreach iterm $north_sinks {
        $iterm disconnect
        $iterm connect $previous
    }
    $previous rename shift_group_clk_$group
    puts [format "group %-6s %4d sinks in the north strip, trunk of %d buffers over %.0f um" $group \
        [llength $north_sinks] [expr {$stages + 1}] [expr {double($distance) / $dbu}]]
}

# ===========================================================================
# Clock trees
# ===========================================================================

# The tree builder builds the north strip's trees only. Level balancing
# keeps a group's flops within about 60 ps, against 110 ps without it
# (run T6). Trees carry no non-default rule, because repair_timing after
# the tree can stop with ODB-0445 on them.
detailed_placement -max_displacement {400 200}
clock_tree_synthesis \
    -clk_nets  [lmap group [dict keys $roots] {string cat shift_group_clk_ $group}] \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -buf_list  $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none

# The tree builder clones the driver of a root net for each cluster of
# sinks that lies a long wire away from the rest, places the clone among
# them and leaves its input on the driver's own net, unbuffered. In run
# T12 the retiming flop of scan_en, about 225 um west of the other sinks
# of group 3, got a clone of the trunk's last buffer beside it, 257 um
# from the buffer ahead, and the clone's input read 385 ps of slew at
# global route. Each clone's input wire gets repeaters every
# CTS_TRUNK_STEP, as the trunks have. (With the trunk's end held fixed,
# which the tree builder never clones, the flop joined the tree of group 3
# 80 ps after the tree's mean instead, in a try of run T12.)
set clones 0
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(clktrunk_\S+)$} [$inst getName] -> original]} continue
    set input [$inst findITerm A]
    set feed [$input getNet]
    lassign [[[$feed getFirstOutput] getInst] getLocation] from_x from_y
    lassign [$inst getLocation] to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {max(1, int(ceil(double($distance) / $trunk_step)))}]
    $input disconnect
    for {set stage 1} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set feed [repeater clktrunk_feed_[$inst getName]_$stage $feed \
            [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
    }
    $input connect $feed
    incr clones
    puts [format "tree builder clone %s of %s: %.1f um from its feed, %d repeaters" [$inst getName] $original \
        [expr {double($distance) / $dbu}] [expr {$stages - 1}]]
}
puts "Clones of trunk buffers: $clones"

# The tree builder's clusters can take in a lone flop far from the rest:
# in run T10 three leaves of group 2 reached flops 67 to 154 um from their
# buffer, and the farthest clock pin saw 173 ps of slew at TT against 60.
# Each sink farther than LEAF_REACH from its leaf buffer moves to the
# nearest leaf buffer of the same tree, which stands at the same level.
# A sink that no leaf of its tree reaches gets a leaf of its own beside it,
# fed with a repeater every CTS_TRUNK_STEP, as the trunks have, from the
# net of the tree above the nearest leaf where that gives the sink as many
# buffers as the tree's other sinks have below the net. In run T16 the tree of
# shift group 0 gave u_cfg.admit_hold a leaf 132 um away and none nearer:
# the flop's one load stands in u_charge, at the middle of the die, and
# the placer put it there, while the rest of the configuration registers
# of group 0 lie around x = 200 um. Its clock pin saw 105 ps of slew at TT.
proc leaf_reach {reach} {
    global trunk_step
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
            dict lappend leaves $tree $inst
        }
    }
    set moved 0
    set own_leaves {}
    set own_count 0
    dict for {tree buffers} $leaves {
        set far {}
        foreach buffer $buffers {
            lassign [$buffer getLocation] buffer_x buffer_y
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
                if {$distance > $reach} {
                    lappend far [list $iterm $x $y $distance $buffer]
                }
            }
        }
        foreach sink $far {
            lassign $sink iterm x y distance buffer
            set nearest $buffer
            set nearest_distance $distance
            foreach other $buffers {
                lassign [$other getLocation] other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $nearest_distance} {
                    set nearest $other
                    set nearest_distance $other_distance
                }
            }
            if {$nearest_distance <= $reach} {
                $iterm disconnect
                $iterm connect [[$nearest findITerm Y] getNet]
                incr moved
                puts [format "leaf reach: %s/%s from %s (%.1f um) to %s (%.1f um)" \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] \
                    [expr {double($distance) / $dbu}] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
                continue
            }

            # No leaf of the tree within reach: a leaf of this tree's own
            # made for an earlier far sink, or a new one.
            set target NULL
            foreach entry [dict get [dict merge [dict create $tree {}] $own_leaves] $tree] {
                lassign $entry own_buffer own_x own_y
                if {abs($x - $own_x) + abs($y - $own_y) <= $reach} {
                    set target $own_buffer
                    break
                }
            }
            if {$target eq "NULL"} {
                # The feed is the net, at or above the nearest leaf's input
                # up to the tree's root, whose driver the sink reaches with
                # as many stages of repeaters and own leaf as the tree has
                # buffers from that net down to its other sinks, so that
                # the sink stays near its tree's arrival.
                set candidates {}
                set net [[$nearest findITerm A] getNet]
                for {set level 1} {$level <= 16 && $net ne "NULL"} {incr level} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} break
                    lappend candidates [list $net $level]
                    if {[$net getName] eq $tree} break
                    set net [[[$driver getInst] findITerm A] getNet]
                }
                set feed ""
                set best_cost 0
                foreach candidate $candidates {
                    lassign $candidate net level
                    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
                    set net_span [expr {abs($x - $net_x) + abs($y - $net_y)}]
                    set net_stages [expr {max(1, int(ceil(double($net_span) / $trunk_step)))}]
                    set cost [expr {abs($net_stages - $level)}]
                    if {$feed eq "" || $cost < $best_cost} {
                        set feed $net
                        set best_cost $cost
                        set span $net_span
                        set stages $net_stages
                        set depth $level
                    }
                }
                set source [$feed getName]
                lassign [[[$feed getFirstOutput] getInst] getLocation] from_x from_y
                for {set stage 1} {$stage < $stages} {incr stage} {
                    set fraction [expr {double($stage) / $stages}]
                    set feed [repeater clktrunk_reach_${own_count}_$stage $feed \
                        [expr {$from_x + ($x - $from_x) * $fraction}] [expr {$from_y + ($y - $from_y) * $fraction}]]
                }
                set target [odb::dbInst_create $block [$nearest getMaster] clkbuf_reach_${own_count}_$tree]
                set output [odb::dbNet_create $block clknet_reach_${own_count}_$tree]
                $output setSigType CLOCK
                [$target findITerm A] connect $feed
                [$target findITerm Y] connect $output
                move_inst $target $x [expr {$y + [[$target getMaster] getHeight]}]
                dict lappend own_leaves $tree [list $target $x $y]
                puts [format "leaf reach: %s gets a leaf of its own, %s, fed from %s (%d buffers above its sinks) over %.1f um with %d repeaters" \
                    [[$iterm getInst] getName] [$target getName] $source $depth [expr {double($span) / $dbu}] [expr {$stages - 1}]]
                incr own_count
            }
            $iterm disconnect
            $iterm connect [[$target findITerm Y] getNet]
            incr moved
            puts [format "leaf reach: %s/%s from %s (%.1f um) to %s" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] \
                [expr {double($distance) / $dbu}] [$target getName]]
        }
    }
    return $moved
}

# The tree builder places some buffers over the partitions, so the tree is
# legalized before it is measured.
detailed_placement -max_displacement {400 200}
puts "Sinks moved to a nearer leaf or a leaf of their own: [leaf_reach [expr {round($::env(LEAF_REACH) * $dbu)}]]"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [group_latency "Clock arrival from the core clock root after the tree builder (ps, SS)"] stats text
set report [open $report_dir/4_cts_groups.txt w]
puts $report $text
write_db $stage_dir/4_2_tree.odb

# ===========================================================================
# Group balance
# ===========================================================================

# Every set of sinks is matched to the partitions' flops, whose arrival
# is the arm's at the pin plus the partition's own insertion delay. A
# chain of delay buffers goes in after the set's first buffer, so every
# mux keeps its load. Should any set be later than the partitions, every
# partition arm gets the same delay first.
set ::delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set ::delay_prefix clkdelay_
set step_ps [expr {double($::env(CTS_DELAY_STEP_PS))}]

proc measure {title} {
    global report
    detailed_placement -max_displacement {400 200}
    estimate_parasitics -placement
    lassign [group_latency $title] stats text
    puts $report $text
    return $stats
}

# The partitions wait for the latest set of any group, each group's to
# the same arrival.
set means [set_means $stats]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {key value} $means {
    lassign $key group kind
    set count [expr {int(ceil(($target - $value) / $step_ps - 0.25))}]
    if {$kind eq "partition" && $count > 0} {
        puts [format "partitions of group %s: %.1f ps early, %d delay buffers" $group [expr {$target - $value}] $count]
        pad $group partition $count
    }
}
set stats [measure "Clock arrival from the core clock root with the partitions padded (ps, SS)"]

# Every other set then joins the partitions' mean, in two rounds.
foreach round {1 2} {
    set means [set_means $stats]
    set partition_means {}
    dict for {key value} $means {
        if {[lindex $key 1] eq "partition"} {
            lappend partition_means $value
        }
    }
    set target [mean $partition_means]
    set changed 0
    dict for {key value} $means {
        lassign $key group kind
        set count [expr {int(round(($target - $value) / $step_ps))}]
        if {$count <= 0} continue
        puts [format "group %s %s sinks: %.1f ps early, %d delay buffers" $group $kind [expr {$target - $value}] $count]
        pad $group $kind $count
        incr changed
    }
    if {$changed == 0} break
    set stats [measure "Clock arrival from the core clock root after balance round $round (ps, SS)"]
}
puts $report "Delay buffers: $delay_count"
close $report

# The tree is finished. Nothing after this point may size, clone or
# buffer it: in run T8 timing repair hung the retiming flop of scan_en on
# a clone of a trunk buffer, 155 ps ahead of its group.
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^(core_clk_root|clktree_|clktrunk_|clkpart_|clksouth_|clkdelay_|clkbuf_|clkload|clone_\d+_clktrunk_)} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr held
    }
}
puts "Clock buffers held: $held"

# ===========================================================================
# Repair after the tree
# ===========================================================================

repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement -max_displacement {400 200}
global_connect
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
stage_reports 4_cts
write_db $stage_dir/4_cts.odb
