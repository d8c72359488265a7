# ---------------------------------------------------------------------------
# model_timing.tcl  Top timing on the partition's timing model
# ---------------------------------------------------------------------------

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
set lines  {}

proc record {key value} {
    lappend ::lines "$key $value"
}

suppress_msg 1212

# ===========================================================================
# Views and netlist
# ===========================================================================

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design calpe_adm

# Tap and fill cells have no timing view. Every other leaf must have one,
# the partitions included.
set unlinked 0
set partitions 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set inst [$leaves next]
    set cell [[$inst cell] name]
    if {[$inst liberty_cell] eq "NULL"} {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            incr unlinked
        }
    } elseif {$cell eq "adm_quad"} {
        incr partitions
    }
}
$leaves finish
record unlinked $unlinked
record partitions $partitions

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

# As in the flat sessions, the SDC is read as after the clock tree, and
# the SPEF again after it, since the SDC's port loads replace the
# annotated ones.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ===========================================================================
# Slack
# ===========================================================================

proc slack_ps {value} {
    if {abs($value) > 1e-3} {
        return none
    }
    return [format %.1f [expr {$value * 1e12}]]
}

record setup_wns [slack_ps [sta::worst_slack_cmd max]]
record setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
record hold_wns  [slack_ps [sta::worst_slack_cmd min]]
record hold_tns  [slack_ps [sta::total_negative_slack_cmd min]]
record setup_failing_endpoints [sta::endpoint_violation_count max]
record hold_failing_endpoints  [sta::endpoint_violation_count min]

# ===========================================================================
# Clock arrivals
# ===========================================================================

# Mean arrival of each clock at the top's registers, in ps from its own
# edge at the source, and the early and late edge at shift_clk_out, which
# the tester takes as the group 0 clock.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {$clock ne "shift_clk_out"} {
        record arrival_$clock [format %.1f [mean_clock_arrival $clock]]
    }
}
if {$mode eq "shift"} {
    set vertex [lindex [[sta::find_pin shift_clk_out] vertices] 0]
    foreach side {min max} {
        set times [::clock_arrival::edges $vertex rise $side]
        if {[dict size $times] != 1} {
            error "shift_clk_out: [dict size $times] rising edges at the port"
        }
        record shift_clk_out_$side [format %.1f [expr {[lindex [dict values $times] 0] * 1e12}]]
    }
}

# ===========================================================================
# Slack of every endpoint
# ===========================================================================

# The worst path to each endpoint, with its startpoint, so that the flat
# sessions' worst paths can be looked up. A path into a partition ends at
# the partition's pin here.
set channel [open $out.endpoints w]
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        puts $channel [format "%s %s %s %.1f" $side [get_full_name [get_property $end endpoint]] \
                           [get_full_name [get_property $end startpoint]] [expr {[$end slack] * 1e12}]]
    }
    record ${side}_endpoints [llength $ends]
}
close $channel

record mode $mode
record corner $corner
record complete 1
set channel [open $out.summary w]
puts $channel [join $lines "\n"]
close $channel
