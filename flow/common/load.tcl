# ---------------------------------------------------------------------------
# load.tcl  Read ASAP7 views or a stage database
# ---------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# The kit's SIMPLE libraries have a timing group on an output pin.
suppress_message STA 1212

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# A stage database carries its own LEF views.
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
