# ---------------------------------------------------------------------------
# corners.tcl  Slow and fast corners with a stage database
# ---------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# The memories have one typical view, read into both corners. The SDC
# derates it by 10% each way. A session may load one corner alone
# (CORNERS), because with both loaded a generated clock's latency mixes
# them.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
if {"slow" in $corners} {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
}
# A hardened partition has a view of its own for the fast corner.
set fast_macro_libs $::env(MACRO_LIBS)
if {[info exists ::env(FAST_MACRO_LIBS)] && $::env(FAST_MACRO_LIBS) ne ""} {
    set fast_macro_libs $::env(FAST_MACRO_LIBS)
}
if {"fast" in $corners} {
    foreach lib [concat $::env(FAST_CELL_LIBS) $fast_macro_libs] {
        read_liberty -corner fast $lib
    }
}
read_db $input_db

# ===========================================================================
# Constraints and wire models
# ===========================================================================

# Stages after the tree set clock_tree_built first, so the port budgets
# count from the propagated clock arrival. Each port budget counts from the
# register nearest the mean clock arrival, which the SDC picks when it is
# read. A stage that reads extracted parasitics sets sdc_after_parasitics
# and calls read_constraints once they are loaded, so that the register is
# picked on the final tree and wires, as sign-off picks it.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}
if {![info exists ::sdc_after_parasitics]} {
    read_constraints
}

# The registers that the port budgets count from, for the stage's log
proc report_port_references {} {
    if {![array exists ::clock_arrival::chosen]} {
        puts "port budget references: none picked"
        return
    }
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        puts "port budget reference: $name"
    }
}
source $::env(RC_TCL)

# The platform's clock wire estimate is 51 ohm/um, while the tree is
# routed on M4 to M6, so it is taken from M5 (19 ohm/um).
set_wire_rc -clock -layer M5

lassign $::env(SIGNAL_LAYERS) bottom top
lassign $::env(CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_dont_use $::env(DONT_USE)
