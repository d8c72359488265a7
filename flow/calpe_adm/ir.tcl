# ---------------------------------------------------------------------------
# ir.tcl  Early static drop of the placed top from its bumps
# ---------------------------------------------------------------------------

# No Liberty is read, so every instance draws exactly the power given below
# and nothing of the timer's own estimate.
set_thread_count $::env(NUM_CORES)

set stage_dir  [file normalize $::env(STAGE_DIR)]
set report_dir [file normalize $::env(REPORT_DIR)]
read_db $stage_dir/3_placed.odb
source $stage_dir/bumps/sources.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Resistance
# ===========================================================================

# Ohms a square or a cut, from the kit's RC figures at minimum width. The
# kit gives M8 and M9 none, so they take M7's, as sign-off does.
set ohms {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# ===========================================================================
# Power
# ===========================================================================

# Peak functional power, first estimate. Each partition draws its eight
# macros and its share of the cells, and the top's share of the cells is
# spread over its own cells by area.
set partition_mw [expr {4 * $::env(COUNTER_MACRO_MW) + 4 * $::env(PROFILE_MACRO_MW) + $::env(PARTITION_CELL_MW)}]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
}

set volts 0.7
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_mw * 1e-3}]
    }
}
foreach {inst area} $cells {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(TOP_CELL_MW) * 1e-3 * $area / $cell_area}]
}
set total_mw [expr {8 * $partition_mw + $::env(TOP_CELL_MW)}]

# ===========================================================================
# Bump feed points
# ===========================================================================

# The solver feeds a net over all of its pins, so the M9 pins become plain
# wires and a pin box on each feed point takes their place.
set results {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin  [odb::dbBPin_create $port]
    set half [expr {round($::env(STRAP_M9_WIDTH) * $dbu / 2)}]
    foreach point $sources($net_name) {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $report_dir/ir_$net_name.csv \
        -error_file $report_dir/ir_$net_name.rpt
}

# ===========================================================================
# Worst drop
# ===========================================================================

set summary [open $report_dir/ir_summary.txt w]
puts $summary [format "Power          %8.1f mW (partitions %.1f mW each)" $total_mw $partition_mw]
foreach net_name {VDD VSS} {
    set stream [open $report_dir/ir_$net_name.csv]
    gets $stream header
    set columns [split $header ,]
    set column [lsearch -glob $columns *Voltage*]
    set worst 0.0
    while {[gets $stream line] >= 0} {
        set value [lindex [split $line ,] $column]
        set drop [expr {$net_name eq "VDD" ? $volts - $value : $value}]
        if {$drop > $worst} { set worst $drop }
    }
    close $stream
    puts $summary [format "%-4s worst drop %7.2f mV  %5.2f %%" $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $volts}]]
}
close $summary
puts [read [open $report_dir/ir_summary.txt]]
