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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Group g leaves the mux g_group[g], the fabric flops the fabric mux,
# which shifts on the group 0 edges.
proc sink_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set name [[$driver getInst] getName]
        if {[regexp {u_test_clock\W+g_group\W+(\d)\W+u_mux\W+u_mux$} $name -> group]} {
            return $group
        }
        if {[regexp {u_test_clock\W+u_fabric_mux\W+u_mux$} $name]} {
            return fabric
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# The partition's own insertion delay, from its timing view. Its flops
# spread between the least and greatest clock tree path, so the middle of
# the two is matched to the top's flops.
proc view_insertion {lib} {
    set text [read [open $lib]]
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    foreach bound {min max} {
        if {![regexp $bound$pattern $text -> value($bound)]} {
            error "no ${bound}_clock_tree_path in $lib"
        }
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
}
set insertion [view_insertion [lindex $::env(MACRO_LIBS) 0]]
puts "Partition insertion delay at the slow corner: $insertion ps"

proc clock_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::env(PARTITION)} {
            set pin clk
        } elseif {[regexp {^(SDFH|DFF|DLL|ICG)} $master]} {
            set pin CLK
        } else {
            continue
        }
        set iterm [$inst findITerm $pin]
        lappend sinks [list $inst $pin [sink_group $iterm]]
    }
    return $sinks
}

# Mean, least and greatest arrival of each group's sinks at the slow corner.
# A partition counts with its own insertion delay.
# Arrivals count from the root buffer at core_clk. The fabric clock has a
# path of its own up to its mux in functional mode, so its sinks count from
# the mux output plus group 0's path from the root to its mux, which it
# shares in shift mode.
proc group_latency {title} {
    global insertion report_dir roots
    set stats {}
    set root_arrival [get_property [get_pins core_clk_root/Y] arrival_max_rise]
    set origin {}
    dict for {group mux} $roots {
        dict set origin $group $root_arrival
    }
    set mux_arrival {}
    foreach group {0 fabric} {
        dict set mux_arrival $group [get_property [get_pins "[[dict get $roots $group] getName]/Y"] arrival_max_rise]
    }
    dict set origin fabric [expr {[dict get $mux_arrival fabric] - [dict get $mux_arrival 0] + $root_arrival}]
    foreach sink [clock_sinks] {
        lassign $sink inst pin group
        if {$group eq ""} {
            continue
        }
        set arrival [expr {[get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise] \
            - [dict get $origin $group]}]
        if {$pin eq "clk"} {
            set kind partition
            set arrival [expr {$arrival + $insertion}]
        } else {
            set kind top
        }
        dict lappend stats "$group $kind" $arrival
    }
    set lines [list $title [format "%-12s %-10s %6s %9s %9s %9s" Group Sinks Count Least Mean Greatest]]
    foreach key [lsort [dict keys $stats]] {
        set values [dict get $stats $key]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        lassign $key group kind
        lappend lines [format "%-12s %-10s %6d %9.1f %9.1f %9.1f" $group $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    set text [join $lines "\n"]
    puts $text
    return [list $stats $text]
}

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
set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_test_clock\W+g_group\W+(\d)\W+u_mux\W+u_mux$} $name -> group] ||
        [regexp {u_test_clock\W+u_(fabric)_mux\W+u_mux$} $name -> group]} {
        dict set roots $group $inst
    }
}
if {[dict size $roots] != 5} {
    error "found [dict size $roots] group clock muxes, five expected"
}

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

proc mux_cluster {mux} {
    set cluster [list $mux]
    foreach pin {A2 B2} {
        set driver [driver_of [[$mux findITerm $pin] getNet]]
        if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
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

# A trunk of repeaters carries each mux's clock to the middle of its
# group's sinks, where the tree builder starts the group's tree.
set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set trunk_step   [expr {round($::env(CTS_TRUNK_STEP) * $dbu)}]

dict for {group mux} $roots {
    set net [[$mux findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set target_x [expr {$sum_x / [llength $sinks]}]
    set target_y [expr {$sum_y / [llength $sinks]}]
    lassign [$mux getLocation] mux_x mux_y

    # The tap net takes every sink, and the mux drives the trunk.
    set tap [odb::dbNet_create $block shift_group_clk_$group]
    $tap setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
    set distance [expr {abs($target_x - $mux_x) + abs($target_y - $mux_y)}]
    set stages [expr {max(1, int(ceil(double($distance) / $trunk_step)))}]
    set previous $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $trunk_master clktrunk_${group}_$stage]
        set fraction [expr {double($stage) / $stages}]
        set x [expr {round($mux_x + ($target_x - $mux_x) * $fraction)}]
        set y [expr {round($mux_y + ($target_y - $mux_y) * $fraction)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        if {$stage == $stages} {
            [$buffer findITerm Y] connect $tap
        } else {
            set previous [odb::dbNet_create $block clktrunk_net_${group}_$stage]
            $previous setSigType CLOCK
            [$buffer findITerm Y] connect $previous
        }
    }
    puts [format "group %-6s %4d sinks, trunk of %d buffers over %.0f um" $group [llength $sinks] $stages \
        [expr {double($distance) / $dbu}]]
}

# ===========================================================================
# Clock trees
# ===========================================================================

# The tree builder balances each group's flops against its partitions'
# insertion delay from their timing views. Without level balancing a
# group's flops spread over 110 ps (run T6). Trees carry no non-default rule,
# because repair_timing after the tree can stop with ODB-0445 on them.
detailed_placement -max_displacement {400 200}
clock_tree_synthesis \
    -clk_nets  [lmap group [dict keys $roots] {string cat shift_group_clk_ $group}] \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -buf_list  $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none

# The tree builder places some buffers over the partitions, where the
# sinks of the north and south strips average out, so the tree is legalized
# before it is measured.
detailed_placement -max_displacement {400 200}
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

# Every sink of a group must fall within 40 ps of one common insertion
# delay, so that the groups shift 1.6 ns apart. A chain of delay buffers
# goes ahead of the input pin of whichever part is early: a group's mux
# output against the other groups, and within a group the register tree
# against the partitions. The fabric tree follows group 0, whose edges it
# shares in shift mode.
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set delay_count 0

proc delay_pin {iterm count} {
    global delay_master delay_count
    set block [ord::get_db_block]
    set net [$iterm getNet]
    $iterm disconnect
    # The chain stands at the pin, which for a partition is on its north
    # edge, far from the instance's origin.
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
        set next [odb::dbNet_create $block clkdelay_net_$delay_count]
        $next setSigType CLOCK
        incr delay_count
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $next
    }
    $iterm connect $net
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# The register tree of a group starts at the one buffer of the root net
# that does not lead to a partition.
proc register_tree_input {group} {
    set block [ord::get_db_block]
    set net [$block findNet shift_group_clk_$group]
    set inputs [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    foreach iterm $inputs {
        set reach [sink_partitions [[$iterm getInst] findITerm Y] 64]
        if {$reach == 0} {
            return $iterm
        }
    }
    return ""
}

proc sink_partitions {output depth} {
    set net [$output getNet]
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::env(PARTITION)} {
            incr count
        } elseif {[string match BUF* [$master getName]]} {
            incr count [sink_partitions [[$iterm getInst] findITerm Y] [expr {$depth - 1}]]
        }
    }
    return $count
}

proc group_means {stats} {
    set means {}
    dict for {key values} $stats {
        dict set means $key [mean $values]
    }
    return $means
}

proc delay_group {group count} {
    global roots block delay_master delay_count
    set mux [dict get $roots $group]
    set net [[$mux findITerm Y] getNet]
    [$mux findITerm Y] disconnect
    set stub [odb::dbNet_create $block clkdelay_net_$delay_count]
    $stub setSigType CLOCK
    [$mux findITerm Y] connect $stub
    set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
    incr delay_count
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    if {$count > 1} {
        delay_pin [$buffer findITerm A] [expr {$count - 1}]
    }
}

proc measure {title} {
    global report
    detailed_placement -max_displacement {400 200}
    estimate_parasitics -placement
    lassign [group_latency $title] stats text
    puts $report $text
    return $stats
}

set step_ps [expr {double($::env(CTS_DELAY_STEP_PS))}]

# Within a group, the register tree or the partitions wait for the other.
set means [group_means $stats]
foreach group {0 1 2 3} {
    set offset [expr {[dict get $means "$group partition"] - [dict get $means "$group top"]}]
    set count [expr {round(abs($offset) / $step_ps)}]
    if {$count == 0} continue
    if {$offset > 0} {
        set iterm [register_tree_input $group]
        if {$iterm eq ""} {
            error "group $group has no register tree apart from its partitions"
        }
        puts [format "group %s: register tree %.1f ps early, %d delay buffers" $group $offset $count]
        delay_pin $iterm $count
    } else {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
            if {[sink_group [$inst findITerm clk]] ne $group} continue
            puts [format "group %s: %s %.1f ps early, %d delay buffers" $group [$inst getName] [expr {-$offset}] $count]
            delay_pin [$inst findITerm clk] $count
        }
    }
}
set stats [measure "Clock arrival from the core clock root with each group balanced (ps, SS)"]

# Across groups, every group waits for the latest. The first round takes
# whole steps down, so that the second only adds.
foreach round {1 2} {
    set means [group_means $stats]
    set group_mean {}
    foreach group {0 1 2 3 fabric} {
        set values {}
        foreach kind {top partition} {
            if {[dict exists $means "$group $kind"]} {
                lappend values [dict get $means "$group $kind"]
            }
        }
        dict set group_mean $group [mean $values]
    }
    set target [tcl::mathfunc::max {*}[dict values $group_mean]]
    set changed 0
    foreach group {0 1 2 3 fabric} {
        set lag [expr {$target - [dict get $group_mean $group]}]
        set count [expr {$round == 1 ? int(floor($lag / $step_ps)) : int(round($lag / $step_ps))}]
        if {$count <= 0} continue
        puts [format "group %s: %.1f ps early, %d delay buffers after the mux" $group $lag $count]
        delay_group $group $count
        incr changed
    }
    if {$changed == 0} break
    set stats [measure "Clock arrival from the core clock root after group round $round (ps, SS)"]
}
puts $report "Delay buffers: $delay_count"
close $report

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
