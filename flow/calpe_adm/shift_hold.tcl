# ---------------------------------------------------------------------------
# shift_hold.tcl  Top hold repair in shift mode at global route
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/5_1_grt_func.odb
set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/slack.tcl

# The functional session cannot see the paths that only shift mode times:
# the phase counter into the divider flops at the leaves, and the chains
# between the fabric flops and group 0. These are false or constant in
# functional mode, so buffers on them cost it nothing.
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
set summary [open $report_dir/5_1_grt_shift.txt w]
puts $summary [corner_slack "shift before"]

set ::env(HOLD_MARGIN) $::env(GRT_HOLD_MARGIN)
repair_hold
detailed_placement -max_displacement {400 200}
global_route \
    -congestion_iterations  10 \
    -congestion_report_file $report_dir/5_1_congestion_shift.rpt \
    -allow_congestion \
    -verbose
estimate_parasitics -global_routing
puts $summary [corner_slack "shift after"]
close $summary

write_db $stage_dir/5_1_grt.odb
