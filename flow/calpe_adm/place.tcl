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
# pass above left its 1,575 loads on one unbuffered net. Left to repair,
# they hung on a chain of 40 buffers (1.9 ns in shift mode), so the net
# gets a tree of buffers, each over a run of neighbouring loads along the
# strip. A second repair pass with test mode on then mends its slews.
proc fanout_tree {net fanout leaf_master upper_master} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $x $y $iterm]
        }
    }
    set master [[ord::get_db] findMaster $leaf_master]
    set level 0
    while {[llength $loads] > $fanout} {
        set loads [lsort -integer -index 0 $loads]
        set count [expr {int(ceil([llength $loads] / double($fanout)))}]
        set size  [expr {int(ceil([llength $loads] / double($count)))}]
        set next {}
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set chunk [lrange $loads $first [expr {$first + $size - 1}]]
            set name [format "%s_tree_%d_%d" [$net getName] $level [llength $next]]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach load $chunk {
                lassign $load x y iterm
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $output
            }
            set x [expr {$sum_x / [llength $chunk]}]
            set y [expr {$sum_y / [llength $chunk]}]
            [$buffer findITerm Y] connect $output
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
        }
        puts "[$net getName]: level $level, [llength $next] buffers"
        set loads $next
        set master [[ord::get_db] findMaster $upper_master]
        incr level
    }
}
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

write_db $stage_dir/3_placed.odb
