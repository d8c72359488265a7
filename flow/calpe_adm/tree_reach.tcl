# ---------------------------------------------------------------------------
# tree_reach.tcl  Clock slew and reach of the top's clock trees
# ---------------------------------------------------------------------------
#
# For each tree of the top, in the functional mode at the typical corner:
# the clock sinks on it (flops, latches, clock gates, partition clock
# pins), the worst slew at a sink's clock pin, and the sink farthest from
# the cell that drives its clock pin (Manhattan distance between the
# two pins, in um). A tree is a shift group's (clock_groups.tcl) or,
# for the sinks that no group mux reaches, the net's own clock. A reading
# of the trees for the record; sign-off's clocks check gives the verdict.
#
# TREE_DB    database
# TREE_SPEF  its parasitics
# TREE_LIBS  typical Liberty of the cells and the partition's view
# TREE_OUT   report file

suppress_message STA 1212
foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
}
read_db $::env(TREE_DB)
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source flow/calpe_adm/clock_groups.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trees {}
foreach sink [clock_sinks] {
    lassign $sink inst pin group
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$group eq ""} {
        set group "other"
    }
    set driver [driver_of $net]
    set distance -1
    set driver_name "(port)"
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found dx dy
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
        set driver_name [[$driver getInst] getName]
    }
    set name "[$inst getName]/$pin"
    set sta_pin [get_pins -quiet $name]
    if {$sta_pin eq ""} {
        error "tree_reach: $name is not in the timing graph"
    }
    set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall]) * [sta::time_ui_sta 1] * 1e12}]
    if {![dict exists $trees $group]} {
        dict set trees $group [list 0 -1 "" -1 "" ""]
    }
    lassign [dict get $trees $group] count worst_slew slew_pin far far_pin far_driver
    incr count
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set slew_pin $name
    }
    if {$distance > $far} {
        set far $distance
        set far_pin $name
        set far_driver $driver_name
    }
    dict set trees $group [list $count $worst_slew $slew_pin $far $far_pin $far_driver]
}

set out [open $::env(TREE_OUT) w]
puts $out "# $::env(TREE_DB), func, typical corner"
puts $out "# tree sinks worst_slew_ps pin farthest_um pin driver"
foreach group [lsort [dict keys $trees]] {
    lassign [dict get $trees $group] count worst_slew slew_pin far far_pin far_driver
    puts $out [format "%-7s %5d %7.1f %-48s %7.1f %-48s %s" $group $count $worst_slew $slew_pin $far $far_pin $far_driver]
}
close $out
puts [read [open $::env(TREE_OUT)]]
