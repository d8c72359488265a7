# ---------------------------------------------------------------------------
# view_margins.tcl  Derate and slew limits for a block's timing view
# ---------------------------------------------------------------------------

# write_timing_model sets the derates aside while it times the block, so
# an input's setup and hold constraints hold the clock latency and the
# data delay behind the pin without them, and the level above reads setup
# and hold there better than flat timing does (11 to 14 ps of hold at FF
# on the partitions' release inputs in run T11). For each input pin, the
# worst setup and hold slack from the pin are measured with and without
# the derates, from an input delay of 0 on every clock as the model has it,
# and the difference goes into the pin's constraints.
#
# The block's wire from a pin to its first cells adds to the transition
# that the net above brings. Each input pin gets the library's limit less
# the most that this wire adds at the pin's loads, so that the repair
# above keeps the first cells within their own limit.
#
# Call it after write_timing_model, in the same session: it changes the
# session's port delays and removes its derates. scripts/view_margins.py
# writes the view with both into OUT_LIB and fails on a pin that it cannot
# match.

proc view_margins_worst {port delay} {
    set worst ""
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc view_margins_slacks {inputs} {
    set slacks {}
    foreach port $inputs {
        dict set slacks [get_full_name $port] \
            [list [view_margins_worst $port max] [view_margins_worst $port min]]
    }
    return $slacks
}

# A view's setup and hold constraints are scalars, taken with the view's
# driving cell at the pin. Where a pin's own paths are long, a slower edge
# at the top adds to them unseen, so VIEW_PIN_SLEW (name and limit in ps,
# in pairs) gives such pins a tighter slew limit, which the top's repair
# meets and its sign-off judges. In run T15 the partitions' reset pin came
# with 147 ps of slew, and flat timing missed setup by 7.6 ps on a path
# that the views timed as met.
set ::view_pin_slew [dict create]
if {[info exists ::env(VIEW_PIN_SLEW)]} {
    set ::view_pin_slew [dict create {*}$::env(VIEW_PIN_SLEW)]
}

proc view_margins {raw_lib table_file out_lib supplies} {
    set library [open [lindex $::env(CELL_LIBS) 0]]
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $library] -> library_limit]} {
        error "no default_max_transition in [lindex $::env(CELL_LIBS) 0]"
    }
    close $library

    set inputs [all_inputs -no_clocks]
    unset_input_delay $inputs
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock $inputs
    }
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay $inputs
    }

    set derated [view_margins_slacks $inputs]
    unset_timing_derate
    set plain [view_margins_slacks $inputs]

    set table [open $table_file w]
    puts $table "# pin\tsetup delta\thold delta\tslew limit (ps), written by view_margins.tcl"
    set timed 0
    foreach port $inputs {
        set name [get_full_name $port]
        lassign [dict get $derated $name] setup_d hold_d
        lassign [dict get $plain $name] setup_p hold_p
        set setup_delta 0.0
        set hold_delta 0.0
        if {$setup_d ne "" && $setup_p ne ""} {
            set setup_delta [expr {$setup_p - $setup_d}]
            incr timed
        }
        if {$hold_d ne "" && $hold_p ne ""} {
            set hold_delta [expr {$hold_p - $hold_d}]
        }
        # The wire's share: the slowest transition at a load of the pin
        # less the transition at the pin, both from the view's driving cell.
        set port_pin [sta::get_port_pin $port]
        set pin_slew [get_property $port_pin slew_max]
        set added 0.0
        foreach load [get_fanout -from $port -flat -pin_levels 1] {
            if {$load eq $port_pin} continue
            set added [expr {max($added, [get_property $load slew_max] - $pin_slew)}]
        }
        set limit [expr {$library_limit - $added}]
        if {[dict exists $::view_pin_slew $name]} {
            set limit [expr {min($limit, [dict get $::view_pin_slew $name])}]
        }
        puts $table [format "%s\t%.2f\t%.2f\t%.1f" $name $setup_delta $hold_delta $limit]
    }
    close $table
    puts "view margins: $timed of [llength $inputs] inputs timed to a register"
    if {$timed == 0} {
        error "no input reaches a register"
    }
    exec python3 scripts/view_margins.py --supplies [join $supplies ,] $raw_lib $table_file $out_lib >@ stdout
}
