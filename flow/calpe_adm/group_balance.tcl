# ---------------------------------------------------------------------------
# group_balance.tcl  Shift groups balanced again on global routes
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/4_cts.odb
set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/calpe_adm/grt_rc.tcl
source flow/calpe_adm/clock_groups.tcl

# The tree stage balances the groups on placement estimates. On global
# routes the top's sets came out up to 45 ps later than the partitions'
# flops, most through the channel wires to the south strip, so each set is
# padded once more on a global route of its own, in a session of its own.
# Repair in the same session as the padding stopped with EST-0104.
lassign $::env(SIGNAL_LAYERS) bottom top
set_global_routing_layer_adjustment $bottom-$top $::env(ROUTE_ADJUST)
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing

set insertion [view_insertion [lindex $::env(MACRO_LIBS) 0]]
set roots [group_roots]
set ::south_edge [south_edge]
set ::delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set ::delay_prefix clkdelay_route_
lassign [group_latency "Clock arrival from the core clock root on global routes (ps, SS)"] stats text
set report [open $report_dir/4_3_groups.txt w]
puts $report $text
set added [balance_once $stats $::env(CTS_DELAY_STEP_PS)]
puts $report "Delay buffers added: $added"
close $report

detailed_placement -max_displacement {400 200}
check_placement -verbose
write_db $stage_dir/4_3_groups.odb
