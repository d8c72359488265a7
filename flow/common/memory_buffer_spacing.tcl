# ---------------------------------------------------------------------------
# memory_buffer_spacing.tcl  Memory clock buffers and the clock cells near them
# ---------------------------------------------------------------------------
#
# For each memory clock buffer (clkbuf_memory_*) of a partition database:
# the nearest other clock cell and its distance, centre to centre, and the
# power at the typical corner of every clock cell whose centre lies within
# SPACING_RADIUS um of the buffer's, the buffer itself included. A clock
# cell drives a net of type CLOCK or is a clock gate. Clock activity
# follows from the SDC's clock, so the figures need no VCD; wires come from
# the SPEF where one is given. This reads where the static drop's local
# load sits; the drop itself is sign-off's figure.
#
# POWER_DB        database to read
# POWER_SPEF      parasitics; empty for the placement estimate
# SPACING_RADIUS  um
# SPACING_OUT     report file

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212
define_corners typical
foreach lib [concat $::env(TYPICAL_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner typical $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set radius [expr {$::env(SPACING_RADIUS) * $dbu}]
set corner [sta::cmd_scene]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set clock_cells {}
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clock 0
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set clock 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} continue
    lappend clock_cells $inst
    if {[string match clkbuf_memory_* [$inst getName]]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    error "no memory clock buffer (clkbuf_memory_*) in $::env(POWER_DB)"
}

proc power_uw {inst} {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
        error "[$inst getName] is not in the timing graph"
    }
    return [expr {[lindex [sta::instance_power $sta_inst $::corner] 3] * 1e6}]
}

set out [open $::env(SPACING_OUT) w]
puts $out "# $::env(POWER_DB), typical corner, clock cells within $::env(SPACING_RADIUS) um (centre to centre)"
puts $out [format "%-18s %9s %9s  %-40s %9s %9s %6s %12s" buffer x_um y_um nearest_clock_cell dist_um own_uW cells near_uW]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $buffers] {
    lassign [centre $inst] x y
    set nearest ""
    set nearest_distance 1e18
    set near_power 0.0
    set near_count 0
    foreach other $clock_cells {
        lassign [centre $other] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$distance <= $radius} {
            set near_power [expr {$near_power + [power_uw $other]}]
            incr near_count
        }
        if {$other ne $inst && $distance < $nearest_distance} {
            set nearest [$other getName]
            set nearest_distance $distance
        }
    }
    puts $out [format "%-18s %9.3f %9.3f  %-40s %9.2f %9.2f %6d %12.2f" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
        $nearest [expr {$nearest_distance / $dbu}] [power_uw $inst] $near_count $near_power]
}
close $out
puts [read [open $::env(SPACING_OUT)]]
