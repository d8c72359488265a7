# ---------------------------------------------------------------------------
# place.tcl  Top placement in the north strip
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/3_2_scan.odb
source flow/common/load.tcl
source flow/common/timing.tcl
source flow/calpe_adm/port_buffers.tcl

# ===========================================================================
# Port buffers
# ===========================================================================

move_port_buffers $::env(DRIVER_CELL)
set port_report $report_dir/3_port_paths.txt
file delete -force $port_report
estimate_parasitics -placement
report_port_groups $port_report "global placement, port buffers beside their ports"

# ===========================================================================
# Repair and legalisation
# ===========================================================================

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole top, and in run
# T8 a single TIEHI held the set pins of every release synchronizer, from
# the middle to both ends of the south strip (1.44 ns of slew). Each load
# gets a tie cell of its own beside it.
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

estimate_parasitics -placement
repair_design

# The retimed scan enable is constant under the functional case, so the
# pass above left its 1,575 loads on one unbuffered net. Left to repair,
# they hung on a chain of 40 buffers (1.9 ns in shift mode), so the net
# gets a buffer tree. A second repair pass with test mode on then mends
# its slews.
source flow/common/fanout_tree.tcl
fanout_tree [[ord::get_db_block] findNet scan_en_core] 16 BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R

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
report_port_groups $port_report "legalized and repaired"

write_db $stage_dir/3_placed.odb
