# ---------------------------------------------------------------------------
# route.tcl  Placement and incremental routing of a functional ECO
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/6_1_cones.odb
set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/slack.tcl

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

proc routable {net} {
    expr {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1}
}

proc is_new {inst} {
    string match $::env(ECO_PREFIX)* [$inst getName]
}

set block [ord::get_db_block]

# ===========================================================================
# Released state
# ===========================================================================

# The fill of the released database is taken out, so that the new cells
# find free sites. It is placed again after routing.
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
    if {[is_new $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[routable $net]} {
        dict set start_wires [$net getName] [wire_shape $net]
    }
}

set touched {}
set list [open $stage_dir/6_1_cones_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name of the cone list is not in the database"
    }
    lappend touched $net
}
close $list

# ===========================================================================
# Timing before placement
# ===========================================================================

# The new cells stand at the centre of their connections. Nets keep the
# released parasitics where they exist, and the new and changed nets are
# estimated from placement.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RELEASED_SPEF)
}
set new_cells {}
foreach inst [$block getInsts] {
    if {[is_new $inst]} {
        lappend new_cells [$inst getName]
    }
}

proc cone_report {name} {
    set file [open $::env(REPORT_DIR)/$name.txt w]
    foreach corner {slow fast} {
        foreach delay {max min} {
            set paths [find_timing_paths -corner $corner -path_delay $delay -through [get_cells $::new_cells] \
                           -group_path_count 1]
            if {[llength $paths] == 0} {
                error "ECO: no $delay path through the new cells at the $corner corner"
            }
            puts $file [format "%-28s%10.1f ps" "new cells $corner $delay" [get_property [lindex $paths 0] slack]]
        }
    }
    close $file
    puts [exec cat $::env(REPORT_DIR)/$name.txt]
}
cone_report 6_2_cone_before

# ===========================================================================
# Placement of the new cells
# ===========================================================================

global_route -start_incremental

# The netlist was edited in another session, so each changed net is
# connected again here, which marks it for the incremental router.
foreach net $touched {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set hold [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $hold
    }
}

# Every start cell is locked, so the legaliser moves only new cells.
proc legalise {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {100 50}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalise

estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RELEASED_SPEF)
}
cone_report 6_2_cone_placed

# ===========================================================================
# Repair of the new cells
# ===========================================================================

# Only the new cells and their nets may change, so every other cell and
# net is held while the repair sizes or buffers the new cone.
set cone_nets {}
foreach inst [$block getInsts] {
    if {[is_new $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set cone_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $cone_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalise
cone_report 6_2_cone_repaired

# ===========================================================================
# Wires of changed nets
# ===========================================================================

set changed {}
foreach net [$block getNets] {
    if {![routable $net]} continue
    set name [$net getName]
    set reroute [expr {![dict exists $start_wires $name] || $net in $touched}]
    if {!$reroute} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $start_cells [$inst getName]]} {
                set reroute 1
                break
            }
            lassign [dict get $start_cells [$inst getName]] master location orient
            if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]
                || $orient ne [$inst getOrient]} {
                set reroute 1
                break
            }
        }
    }
    if {$reroute} {
        lappend changed $net
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets: [llength $changed] to route again"

global_route -end_incremental

# The incremental global route gave no guide to two short nets between
# new cells in the first trial of this stage, and the detailed router
# leaves a net without guides unrouted. Each such net gets a guide over
# its pins' box on M1 to M3, rounded out to the global router's cells of
# 570 nm.
set tech       [[ord::get_db] getTech]
set grid_pitch 570
set guided     0
foreach net $changed {
    if {[llength [$net getGuides]] > 0} continue
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set x0 [expr {int(floor($x0 / double($grid_pitch))) * $grid_pitch}]
    set y0 [expr {int(floor($y0 / double($grid_pitch))) * $grid_pitch}]
    set x1 [expr {int(ceil($x1 / double($grid_pitch))) * $grid_pitch}]
    set y1 [expr {int(ceil($y1 / double($grid_pitch))) * $grid_pitch}]
    foreach name {M1 M2 M3} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::Rect guide_[incr guided] $x0 $y0 $x1 $y1] 0
    }
}
puts "ECO nets: [expr {$guided / 3}] given guides of their own"

# ===========================================================================
# Incremental routing
# ===========================================================================

# DRT-1231 (a pin without access point) can stop the router on a net that
# was not touched. That net's wire is destroyed as well and the route is
# run again, once.
proc route {log} {
    tee -file $log [list detailed_route -output_drc $::env(REPORT_DIR)/6_2_eco_route_drc.rpt -verbose 1]
}

set route_log $report_dir/6_2_eco_route.log
if {[catch {route $route_log} message]} {
    if {$message ne "DRT-1231"} {
        error $message
    }
    set blocked {}
    set log [open $route_log]
    foreach line [split [read $log] \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^\s,;:()'"]+} $line] {
            set net [$block findNet $word]
            set iterm [$block findITerm $word]
            if {$net eq "NULL" && $iterm ne "NULL"} {
                set net [$iterm getNet]
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend blocked [$net getName]
            }
        }
    }
    close $log
    if {$blocked eq {}} {
        error "DRT-1231 names no routed net in $route_log"
    }
    puts "ECO: DRT-1231 on [join $blocked], routed again"
    route $route_log.retry
}

# ===========================================================================
# Census
# ===========================================================================

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set rerouted 0
set unrouted {}
foreach net [$block getNets] {
    if {![routable $net]} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    } elseif {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_shape $net]} {
        incr rerouted
    }
}
set violations 0
set drc [open $report_dir/6_2_eco_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "*violation type:*" $line]} {
        incr violations
    }
}
close $drc
# Counted against this stage's input, which has the new cone already.
# scripts/eco_census.py counts against release 1.0.
set census [open $report_dir/6_2_eco_census.txt w]
puts $census [format "%-28s%8d" "cells added here" $added]
puts $census [format "%-28s%8d" "cells resized here" $resized]
puts $census [format "%-28s%8d" "start cells moved" $moved]
puts $census [format "%-28s%8d" "nets destroyed" [llength $changed]]
puts $census [format "%-28s%8d" "nets with new wires" $rerouted]
puts $census [format "%-28s%8d" "nets without wires" [llength $unrouted]]
puts $census [format "%-28s%8d" "router violations" $violations]
close $census
puts [exec cat $report_dir/6_2_eco_census.txt]

if {$unrouted ne {} || $violations > 0} {
    write_db $stage_dir/6_2_eco_route_failed.odb
    error "ECO route left [llength $unrouted] nets without wires and $violations violations"
}
write_db $stage_dir/6_2_eco_route.odb
