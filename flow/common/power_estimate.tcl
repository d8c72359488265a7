# ---------------------------------------------------------------------------
# power_estimate.tcl  Power of a stage database at the typical corner
# ---------------------------------------------------------------------------
#
# An estimate for judging a change before detailed routing, by the same
# groups as sign-off's power: the SDC's clock, the typical Liberty, wires
# estimated from placement (or a SPEF), and activity from a VCD of the
# partition at the workload where one is given. Without a VCD, or on nets
# that the VCD does not name, OpenSTA propagates its default activity, so
# only the clock network's share is exact. This is not sign-off's figure:
# it compares stages and attempts with each other on the same inputs.
#
# POWER_DB     database to read
# POWER_SPEF   parasitics; empty for the placement estimate
# POWER_VCD    activity; empty for OpenSTA's defaults
# POWER_SCOPE  the partition's instance in the VCD
# POWER_OUT    report file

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
if {$::env(POWER_VCD) ne ""} {
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}
sta::redirect_string_begin
report_power -digits 4
set text [sta::redirect_string_end]

# Where each pin's activity came from. The macros' read data pins, and
# pins fed by them alone, keep no activity although the VCD names them,
# because this OpenSTA does not start its propagation at a macro output.
if {$::env(POWER_VCD) ne ""} {
    sta::redirect_string_begin
    report_activity_annotation
    append text "\nPins annotated from the VCD, of all pins\n[sta::redirect_string_end]"
    set origins [dict create]
    foreach pin [get_pins -hierarchical *] {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    append text "\nInstance pins by the origin of their activity after propagation\n"
    dict for {origin count} $origins {
        append text [format "%-12s %6d\n" $origin $count]
    }
}

set out [open $::env(POWER_OUT) w]
puts $out $text
close $out
puts $text
