# ---------------------------------------------------------------------------
# global_route.tcl  Top global route, allowing residual congestion
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/4_3_groups.odb
set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/slack.tcl
source flow/calpe_adm/grt_rc.tcl

# ===========================================================================
# Global route
# ===========================================================================

lassign $::env(SIGNAL_LAYERS) bottom top
set_global_routing_layer_adjustment $bottom-$top $::env(ROUTE_ADJUST)
# The north strip carries every east-west bus of the top on M2 to M6, and
# the first global routes kept about 30,000 horizontal overflows after 25
# extra iterations, most at pins on the partitions' north edges and over
# the spines. The router stops after a few iterations and leaves the rest
# to detailed routing, whose violation count decides.
global_route \
    -congestion_iterations  10 \
    -congestion_report_file $report_dir/5_1_congestion.rpt \
    -allow_congestion \
    -verbose

# ===========================================================================
# Repair on routed estimates
# ===========================================================================

estimate_parasitics -global_routing
set summary [open $report_dir/5_1_grt_before_repair.txt w]
puts $summary [corner_slack routed]
close $summary

# Slews and loads are repaired with the test ports free. Under their case
# analysis, the nets that test_mode and the dividers drive carry no
# transition, so the muxes at the leaves kept slews of up to 4.5 ns, and a
# final buffer before the east spine 448 ps (run T7).
# Extraction read slews up to 40% over this stage's estimate on the long
# strip nets into the partitions (run T8), so repair keeps a margin.
# The port buffers are free for this pass, since repair stops with
# RSZ-3006 where a load is dont_touch. The clock tree stays held.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match *_buffer* [$inst getName]]} {
        lappend port_buffers $inst
        $inst setDoNotTouch 0
    }
}
repair_design -slew_margin 30 -cap_margin 10
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Incremental global routing stopped inside setup repair with GRT-0228
# (an edge usage of 65535), so the repaired placement is routed afresh.
repair_timing -setup -setup_margin 5 -repair_tns 100

# Extracted hold came out 48 ps (FF) worse than this stage's estimate in
# run T7, most of it in the clock trees' wires, so hold is repaired here
# with a margin of its own.
set ::env(HOLD_MARGIN) $::env(GRT_HOLD_MARGIN)
repair_hold
# Hold buffers on the partitions' pins land over the partitions, up to half
# a partition from the nearest row, so the legaliser may move them far.
detailed_placement -max_displacement {400 200}
global_route \
    -congestion_iterations  10 \
    -congestion_report_file $report_dir/5_1_congestion_repair.rpt \
    -allow_congestion \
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

# Shift-group balance as routed
source flow/calpe_adm/clock_groups.tcl
set insertion [view_insertion [lindex $::env(MACRO_LIBS) 0]]
set roots [group_roots]
set ::south_edge [south_edge]
lassign [group_latency "Clock arrival from the core clock root on the final global routes (ps, SS)"] stats text
set report [open $report_dir/5_1_grt_groups.txt w]
puts $report $text
close $report

write_db $stage_dir/5_1_grt_func.odb
