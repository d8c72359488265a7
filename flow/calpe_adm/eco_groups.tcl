# ---------------------------------------------------------------------------
# eco_groups.tcl  Shift groups padded on extracted parasitics
# ---------------------------------------------------------------------------

# Global routes misjudged some groups' clock paths by up to 65 ps against
# extraction (run T9), so each set of sinks is padded once more here, on
# the routed database's own extraction, before hold is repaired. The new
# delay buffers are routed with the ECO's other cells.
source flow/calpe_adm/clock_groups.tcl
set insertion [view_insertion [lindex $::env(MACRO_LIBS) 0]]
set roots [group_roots]
set ::south_edge [south_edge]
set ::delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set ::delay_prefix clkdelay_eco_
lassign [group_latency "Clock arrival from the core clock root, extracted (ps, SS)"] stats text
set groups_report [open $report_dir/5_4_route_eco_groups.txt w]
puts $groups_report $text
puts $groups_report "Delay buffers added: [balance_once $stats $::env(CTS_DELAY_STEP_PS)]"
puts $groups_report "Delay buffers added at single sinks: [trim_sinks $::env(CTS_DELAY_STEP_PS)]"
close $groups_report
