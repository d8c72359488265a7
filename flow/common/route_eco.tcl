# ---------------------------------------------------------------------------
# route_eco.tcl  Hold and setup ECO with incremental routing
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/5_3_eco.odb
set ::clock_tree_built 1
set ::sdc_after_parasitics 1
source flow/common/corners.tcl
source flow/common/slack.tcl

proc slack_summary {name} {
    set text [corner_slack extracted]
    set summary [open $::env(REPORT_DIR)/$name.txt w]
    puts $summary $text
    close $summary
    puts $text
}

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

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc routable {net} {
    expr {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1}
}

# ===========================================================================
# Extracted timing before
# ===========================================================================

# The parasitics are those extracted in the threshold-voltage ECO, whose
# swaps leave every wire as routed. Extraction in this session must wait
# until the database is written, because it rewrites every wire as an RC
# tree and drops the router's patches. In run T8 that left the router
# about 250,000 violations in its first pass, and the whole die to route.
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_3_eco_before.spef
}
read_constraints
report_port_references
slack_summary 5_4_route_eco_before

# ===========================================================================
# Routed state
# ===========================================================================

# The SDC is read again below, and it sets variables of its own at the
# global level (cells, clock, port), so this session's own names differ.
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed {}
foreach net [$block getNets] {
    if {[routable $net]} {
        dict set routed [$net getName] [list [net_pins $net] [wire_shape $net]]
    }
}

# ===========================================================================
# Repair
# ===========================================================================

global_route -start_incremental

# A level may adjust its clock tree on the extracted parasitics first.
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so the SDC is read again on the
# adjusted tree. In run T12 the budgets kept the reference of the unpadded
# tree, and this session read hold on desc_data[46] at +9 ps where
# sign-off, whose reference u_pool.delta_q[4] the padding had made the
# register nearest the mean, read -13.7 ps (FF). OpenSTA cannot replace or
# unset a port delay with a reference pin, so the delays of both readings
# stand, and repair meets the worse of the two.
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
    source $::env(ECO_CLOCK_TCL)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        puts "port budget reference after the clock adjustment: $name"
    }
}

# Hold buffers stay as they are during setup repair, since the bounded
# crossings run through the shift session's hold chains, which this
# session cannot time. Setup repair only sizes cells, because a buffer
# move stopped with RSZ-0074 on a hold buffer's net (run T8), whose guides
# on the routed database no longer reach every pin.
set held {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
# Setup repair runs only on a real miss, with no margin and without pin
# swaps. Pin swaps for a margin on run Q14 rerouted 18 nets and left
# -5.5 ps once extracted, and on run Q24 24 swaps that read -10.6 to
# -5.5 ps rerouted 121 nets and left -18.5 ps.
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}
foreach inst $held {
    $inst setDoNotTouch 0
}

# Pins over the slew limit on the extracted parasitics get their net's
# driver sized up, a drive strength at a time. Placement repair leaves
# such nets with a margin on its own estimates, and in run T10 two BUFx2
# on long nets reached 382 ps at SS against 320 once extracted. The query
# runs with a limit 10% under the library's, since sign-off extracts again
# after the router. Clock nets and held cells are left alone. Hold is
# repaired afterwards, since a stronger driver shortens the paths behind it.
# A partition's input pins carry the limit of their first cells less the
# partition's own wire in its timing view, and are judged at that limit
# itself: at 90% of the library's limit, and before the views had limits
# that placement repair could meet, they made up most of 274 drivers sized
# up on run T11, whose 521 rerouted nets left the router 151 violations in
# the north strip.
proc stronger_master {master} {
    if {![regexp {^(.+)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive fast tail]} {
        return NULL
    }
    set best NULL
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[string first $base $name] != 0
                || ![regexp {^x(\d+)f?(_ASAP7_75t_[A-Z]+)$} [string range $name [string length $base] end] -> size vt]
                || $vt ne $tail || $size <= $drive || ($best ne "NULL" && $size >= $best_drive)} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                set best $candidate
                set best_drive $size
            }
        }
    }
    return $best
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set library [open [lindex $::env(CELL_LIBS) 0]]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $library] -> library_limit]} {
    error "no default_max_transition in [lindex $::env(CELL_LIBS) 0]"
}
close $library
set slew_limit [expr {0.9 * $library_limit}]

proc on_block {name} {
    set owner [get_cells -quiet -of_objects [get_pins -quiet $name]]
    return [expr {[llength $owner] > 0 && [[[sta::sta_to_db_inst $owner] getMaster] isBlock]}]
}

# Block pins over their own limit, then cell pins over 90% of theirs. The
# design's limit is set far above every pin's own for the first query.
proc eco_slew_violators {} {
    set names {}
    set_max_transition [expr {100 * $::library_limit}] [current_design]
    foreach name [slew_violators] {
        if {[on_block $name]} {
            lappend names $name
        }
    }
    set_max_transition $::slew_limit [current_design]
    foreach name [slew_violators] {
        if {![on_block $name]} {
            lappend names $name
        }
    }
    return $names
}

set upsized 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [eco_slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} continue
        set driver [net_driver $db_net]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    set changed_round 0
    dict for {name inst} $drivers {
        set master [stronger_master [$inst getMaster]]
        if {$master eq "NULL"} {
            puts "slew: no stronger cell for $name ([[$inst getMaster] getName])"
            continue
        }
        puts "slew: $name [[$inst getMaster] getName] to [$master getName]"
        if {![$inst swapMaster $master]} {
            error "slew: $name could not take [$master getName]"
        }
        incr changed_round
    }
    incr upsized $changed_round
    if {$changed_round == 0} break
}
set left [llength [eco_slew_violators]]
puts "slew: $upsized drivers sized up, $left pins still over their limit (cells at [format %.0f $slew_limit] ps)"

set ::env(HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_hold

# Repair leaves an input whose only driver is its port buffer (RSZ-0064 on
# pool_free[12] of run Q14). Each endpoint still inside the margin gets
# buffers of its own ahead of the pin, about 20 ps each at SS. They stand
# at the net's driver, so that they drive the net's wire: placed at the
# pin, two of them took the slow slew of that wire and cost 86 ps of setup
# (run Q14).
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set owner [get_cells -quiet -of_objects $pin]
    if {[llength $owner] == 0} continue
    set inst [sta::sta_to_db_inst $owner]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lassign [$other getAvgXY] found x y
        }
    }
    $iterm disconnect
    set count [expr {max(1, int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / 20.0)))}]
    for {set index 0} {$index < $count} {incr index} {
        set name hold_pad_[incr padded]
        set buffer [odb::dbInst_create $block $pad_master $name]
        set next [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $next
    }
    $iterm connect $net
    puts [format "hold pad: %s at %.1f ps, %d buffers" [get_full_name $pin] $slack $count]
}
if {$padded > 0} {
    global_connect
}

# ===========================================================================
# Placement of new and resized cells
# ===========================================================================

# Every cell that kept its master is locked, so the legaliser moves only
# new and resized cells and every other wire stays valid.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
        incr added
    } elseif {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[dict size $routed_cells] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $resized resized, $removed removed"
detailed_placement -max_displacement {400 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ===========================================================================
# Wires of changed nets
# ===========================================================================

# A net is routed again when it is new, its pins changed, or one of its
# cells moved or changed master. Only these nets lose their wires, so the
# router works on them alone. A net that lost its wire in the edits is
# counted too.
set changed {}
set lost 0
foreach net [$block getNets] {
    if {![routable $net]} continue
    set name [$net getName]
    set reroute [expr {![dict exists $routed $name]}]
    if {!$reroute} {
        set pins [lindex [dict get $routed $name] 0]
        set reroute [expr {$pins ne [net_pins $net]}]
        if {!$reroute && [$net getWire] eq "NULL"} {
            set reroute 1
            incr lost
        }
    }
    if {!$reroute} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [dict get $routed_cells [$inst getName]] master location orient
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
puts "ECO nets: [llength $changed] to route again, $lost of them lost their wire in the edits"

# ===========================================================================
# Incremental routing
# ===========================================================================

global_route -end_incremental

# DRT-1231 (a pin without access point) can stop the router on a net that
# was not touched. That net's wire is destroyed as well and the route is
# run again, once. The error names the pin only in the log.
proc route {log} {
    tee -file $log [list detailed_route -output_drc $::env(REPORT_DIR)/5_4_route_eco_drc.rpt -verbose 1]
}

set route_log $report_dir/5_4_route_eco_route.log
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
# Routing census
# ===========================================================================

set rerouted 0
set unrouted {}
foreach net [$block getNets] {
    if {![routable $net]} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    } elseif {![dict exists $routed $name] || [lindex [dict get $routed $name] 1] ne [wire_shape $net]} {
        incr rerouted
    }
}
set violations 0
set drc [open $report_dir/5_4_route_eco_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "*violation type:*" $line]} {
        incr violations
    }
}
close $drc
set census [open $report_dir/5_4_route_eco_census.txt w]
puts $census [format "%-28s%8d" "cells added" $added]
puts $census [format "%-28s%8d" "cells resized" $resized]
puts $census [format "%-28s%8d" "nets destroyed" [llength $changed]]
puts $census [format "%-28s%8d" "nets with new wires" $rerouted]
puts $census [format "%-28s%8d" "nets without wires" [llength $unrouted]]
puts $census [format "%-28s%8d" "router violations" $violations]
close $census

# The database is written ahead of extraction, which drops the router's
# patches. A failed route is kept under another name for inspection.
if {$unrouted ne {} || $violations > 0} {
    write_db $stage_dir/5_4_route_eco_failed.odb
    error "ECO route left [llength $unrouted] nets without wires and $violations violations"
}
write_db $stage_dir/5_4_route_eco.odb

# ===========================================================================
# Extracted timing after
# ===========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stage_dir/5_4_route_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_4_route_eco.spef
}
slack_summary 5_4_route_eco_after
