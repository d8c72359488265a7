# ---------------------------------------------------------------------------
# clock_groups.tcl  Shift-group sinks and their clock arrival
# ---------------------------------------------------------------------------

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
    set named {}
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
        } elseif {[lindex [$inst getLocation] 1] < $::south_edge} {
            set kind south
        } else {
            set kind top
        }
        dict lappend stats "$group $kind" $arrival
        dict lappend named "$group $kind" [list $arrival [$inst getName] $pin]
    }
    set lines [list $title [format "%-12s %-10s %6s %9s %9s %9s  %s" Group Sinks Count Least Mean Greatest \
        "Earliest and latest sink"]]
    foreach key [lsort [dict keys $stats]] {
        set values [dict get $stats $key]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        lassign $key group kind
        set order [lsort -real -index 0 [dict get $named $key]]
        lappend lines [format "%-12s %-10s %6d %9.1f %9.1f %9.1f  %s %s" $group $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] \
            [lindex $order 0 1] [lindex $order end 1]]
    }
    set text [join $lines "\n"]
    puts $text
    set ::group_sinks $named
    return [list $stats $text]
}

# Group muxes, and the fabric flops' mux, by group
proc group_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {u_test_clock\W+g_group\W+(\d)\W+u_mux\W+u_mux$} $name -> group] ||
            [regexp {u_test_clock\W+u_(fabric)_mux\W+u_mux$} $name -> group]} {
            dict set roots $group $inst
        }
    }
    if {[dict size $roots] != 5} {
        error "found [dict size $roots] group clock muxes, five expected"
    }
    return $roots
}

# Sinks below this line stand in the south strip
proc south_edge {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
            return [[$inst getBBox] yMin]
        }
    }
    error "no partition found"
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# A chain of COUNT delay buffers ahead of an input pin. Each buffer and
# net is held at once, as the rest of the finished tree is.
proc delay_pin {iterm count} {
    set block [ord::get_db_block]
    set chain {}
    set net [$iterm getNet]
    set source $net
    set sink [$iterm getInst]
    set held [list [$sink isDoNotTouch] [$net isDoNotTouch]]
    $sink setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    lassign [pin_xy $iterm] x y
    for {set index 0} {$index < $count} {incr index} {
        set name $::delay_prefix[incr ::delay_count]
        set buffer [odb::dbInst_create $block $::delay_master $name]
        set next [odb::dbNet_create $block ${name}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        set net $next
    }
    $iterm connect $net
    $sink setDoNotTouch [lindex $held 0]
    $source setDoNotTouch [lindex $held 1]
    foreach buffer $chain {
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}


# Input pins that a set's delay goes ahead of. They all lie past the
# set's first buffer, so the mux keeps its load.
proc set_inputs {group kind} {
    set block [ord::get_db_block]
    switch $kind {
        partition { set names [list clkpart_${group}_west_1 clkpart_${group}_east_1] }
        south     { set names [list clksouth_${group}_2] }
        top       { set names [list clktrunk_${group}_2] }
    }
    set pins {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no buffer $name in group $group's $kind sinks"
        }
        lappend pins [$inst findITerm A]
    }
    return $pins
}


proc set_means {stats} {
    set means {}
    dict for {key values} $stats {
        dict set means $key [mean $values]
    }
    return $means
}

proc pad {group kind count} {
    foreach pin [set_inputs $group $kind] {
        delay_pin $pin $count
    }
}

# One pass of balancing on a single measurement: every partition arm waits
# for the latest set, and every other set is padded to the partitions.
proc balance_once {stats step_ps} {
    set means [set_means $stats]
    set partition_means {}
    dict for {key value} $means {
        if {[lindex $key 1] eq "partition"} {
            lappend partition_means $value
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set first  [tcl::mathfunc::max {*}$partition_means]
    set common [expr {max(0, int(ceil(($latest - $first) / $step_ps - 0.25)))}]
    set target [expr {$first + $common * $step_ps}]
    set added 0
    dict for {key value} $means {
        lassign $key group kind
        set count [expr {int(round(($target - $value) / $step_ps))}]
        if {$count <= 0} continue
        puts [format "group %s %s sinks: %.1f ps early, %d delay buffers" $group $kind [expr {$target - $value}] $count]
        pad $group $kind $count
        incr added $count
    }
    return $added
}

# Single sinks more than a step ahead of their set's mean get delay
# buffers of their own at the clock pin. The top's lone retiming flop of
# scan_en sat 46 ps ahead of group 3's flops (run T10), and the pair of
# groups 3 and 0 missed its window by 15.7 ps at SS through it. Partition
# pins are left to their arms. Uses the sinks of the last group_latency.
proc trim_sinks {step_ps} {
    set block [ord::get_db_block]
    set added 0
    dict for {key sinks} $::group_sinks {
        lassign $key group kind
        if {$kind eq "partition"} continue
        set set_mean [mean [lmap sink $sinks {lindex $sink 0}]]
        foreach sink $sinks {
            lassign $sink arrival name pin
            set early [expr {$set_mean - $arrival}]
            if {$early <= $step_ps} continue
            set count [expr {int(round($early / $step_ps))}]
            puts [format "group %s %s sink %s: %.1f ps early, %d delay buffers at %s" \
                $group $kind $name $early $count $pin]
            delay_pin [[$block findInst $name] findITerm $pin] $count
            incr added $count
        }
    }
    return $added
}
