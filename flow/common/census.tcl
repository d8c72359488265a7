# ---------------------------------------------------------------------------
# census.tcl  Cell count, Vt share, utilization and slack
# ---------------------------------------------------------------------------

# Cells leave out taps, fill and decap. Utilization counts cells, taps and
# macros over the core.
proc census {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set macros 0
    set used 0.0
    array set vt {LVT 0 RVT 0 SLVT 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set used   [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
            incr vt([dict get {L LVT R RVT SL SLVT} $tag])
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]

    set lines {}
    lappend lines [format "%-24s%8d" "$stage cells" $cells]
    lappend lines [format "%-24s%8d" "$stage macros" $macros]
    foreach name {LVT RVT SLVT} {
        lappend lines [format "%-24s%8d%8.1f %%" "$stage $name" $vt($name) [expr {100.0 * $vt($name) / max($cells, 1)}]]
    }
    lappend lines [format "%-24s%8.1f %%" "$stage utilization" [expr {100.0 * $used / $core_area}]]
    lappend lines [format "%-24s%8.1f um2" "$stage core area" [expr {$core_area / $dbu / $dbu}]]
    lappend lines [format "%-24s%8.1f ps" "$stage WNS" [sta::format_time [sta::worst_slack_cmd max] 3]]
    lappend lines [format "%-24s%8.1f ps" "$stage TNS" [sta::format_time [sta::total_negative_slack_cmd max] 3]]
    return [join $lines "\n"]
}
