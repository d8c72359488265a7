# ---------------------------------------------------------------------------
# place.tcl  Repair, legalization and the placed timing report
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/3_1_gplace.odb
source flow/common/load.tcl
source flow/common/timing.tcl

# ===========================================================================
# Repair and legalization
# ===========================================================================

# The legalizer treats every placement blockage as hard. The hold-buffer
# bands are made soft here, so the cells that global placement left in
# them stay put and the bands stay open to the hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
}

# Port buffers, placed in global placement, go back to their pins before
# legalization, so the top's driver sees a short wire.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    set pin [[lindex [$term getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - $dbu, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - round(0.27 * $dbu), [$pin yMin]))}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setLocation $x $y
        }
    }
}

# The scan enable reaches every flop, but the functional case analysis
# makes it a constant, which repair_design leaves unbuffered. With the case
# lifted, repair strung its 5,300 loads on a chain of about 40 buffers
# (1.7 ns in shift mode), so the enable gets a buffer tree first, and the
# repair then only mends its slews.
source flow/common/fanout_tree.tcl
fanout_tree [[ord::get_db_block] findNet $::env(SCAN_ENABLE)] 16 BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R

estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set_placement_padding -global -left 1 -right 1
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

# The padding would reach past the row ends at every endcap.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_drv.txt

source flow/common/census.tcl
set summary [open $report_dir/3_place_summary.txt w]
puts $summary [census placement]
close $summary

write_db $stage_dir/3_place.odb
