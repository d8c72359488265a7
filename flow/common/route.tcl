# ---------------------------------------------------------------------------
# route.tcl  Detailed route of the partition
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/common/corners.tcl

# The layers come from set_routing_layers in the corner setup.
detailed_route \
    -output_drc           $report_dir/5_route_drc.rpt \
    -save_guide_updates \
    -verbose 1

write_db $stage_dir/5_route.odb
