# ---------------------------------------------------------------------------
# slack.tcl  Hold repair and slack reports by corner
# ---------------------------------------------------------------------------

# Hold repair stops with RSZ-3009 where an input's only load is its
# dont_touch port buffer, so the port buffers are free for this pass and
# a hold buffer may stand between a pin and its port buffer.
proc repair_hold {} {
    set port_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend port_buffers $inst
            $inst setDoNotTouch 0
        }
    }
    # A level may free delay cells for hold repair alone (HOLD_CELLS), which
    # stay barred for every other repair.
    set hold_cells {}
    if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
        set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
    foreach inst $port_buffers {
        $inst setDoNotTouch 1
    }
}

proc corner_slack {stage} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-24s%8.1f ps" "$stage $corner WNS" [sta::worst_slack -corner $corner -max]]
        lappend lines [format "%-24s%8.1f ps" "$stage $corner TNS" [sta::total_negative_slack -corner $corner -max]]
        lappend lines [format "%-24s%8.1f ps" "$stage $corner hold" [sta::worst_slack -corner $corner -min]]
    }
    return [join $lines "\n"]
}

proc stage_reports {stage} {
    set report_dir $::env(REPORT_DIR)
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_setup_$corner.txt
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            -digits 1 > $report_dir/${stage}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.txt
    report_clock_skew -digits 1 > $report_dir/${stage}_skew.txt

    source flow/common/census.tcl
    set summary [open $report_dir/${stage}_summary.txt w]
    puts $summary [census $stage]
    puts $summary [corner_slack $stage]
    close $summary
}
