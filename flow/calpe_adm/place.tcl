# ---------------------------------------------------------------------------
# place.tcl  Top placement in the north strip
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/3_2_scan.odb
source flow/common/load.tcl
source flow/common/timing.tcl

# ===========================================================================
# Repair and legalisation
# ===========================================================================

estimate_parasitics -placement
repair_design

# The retimed scan enable is constant under the functional case, so the
# pass above left its 1,575 loads on one unbuffered net. A second pass with
# test mode on buffers it.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_design
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# The global placer sees no rows and may leave a cell in a channel, up to
# half a partition's height from the nearest row, so the legaliser may move
# cells further than its default.
detailed_placement -max_displacement {400 200}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement {400 200}
global_connect
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max > $report_dir/3_placed_slack.txt
report_worst_slack -min >> $report_dir/3_placed_slack.txt
report_tns >> $report_dir/3_placed_slack.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/3_placed_slack.txt

write_db $stage_dir/3_placed.odb
