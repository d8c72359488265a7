# ---------------------------------------------------------------------------
# global_route.tcl  Global route and routed-estimate timing
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/4_cts.odb
set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/slack.tcl

# ===========================================================================
# Global route
# ===========================================================================

lassign $::env(SIGNAL_LAYERS) bottom top
set_global_routing_layer_adjustment $bottom-$top $::env(ROUTE_ADJUST)
global_route \
    -congestion_iterations  50 \
    -congestion_report_file $report_dir/5_1_congestion.rpt \
    -verbose

# ===========================================================================
# Repair on routed estimates
# ===========================================================================

estimate_parasitics -global_routing
set summary [open $report_dir/5_1_grt_before_repair.txt w]
puts $summary [corner_slack routed]
close $summary

# Incremental global routing stopped inside setup repair with GRT-0228
# (an edge usage of 65535), so the repaired placement is routed afresh.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold
detailed_placement
global_route \
    -congestion_iterations  50 \
    -congestion_report_file $report_dir/5_1_congestion_repair.rpt \
    -verbose

# ===========================================================================
# Antennas
# ===========================================================================

# The kit's technology LEF has no antenna rules, so this only confirms
# that nothing needs a diode.
check_antennas -report_file $report_dir/5_1_antenna.txt

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -global_routing
stage_reports 5_1_grt
write_db $stage_dir/5_1_grt.odb
