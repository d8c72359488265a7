# ---------------------------------------------------------------------------
# floorplan.tcl  Outline sized from the synthesized area
# ---------------------------------------------------------------------------

source flow/common/load.tcl

set stage_dir $::env(STAGE_DIR)
read_verilog $stage_dir/1_synth.v
link_design $::env(DESIGN)

# Buffers from synthesis know nothing of distance, and one left on a port
# net keeps buffer_ports from placing its own buffer at the pin.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Cell and macro area
# ===========================================================================

# Flops are counted at the size of their scan twin, which replaces them
# before placement.
set db        [ord::get_db]
set scan_from [$db findMaster $::env(SCAN_FROM)]
set scan_to   [$db findMaster $::env(SCAN_TO)]
set scan_gain [expr {[$scan_to getWidth] * [$scan_to getHeight] - [$scan_from getWidth] * [$scan_from getHeight]}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $::env(SCAN_FROM)} {
        set cell_area [expr {$cell_area + double($scan_gain) / $dbu / $dbu}]
    }
}

# ===========================================================================
# Outline
# ===========================================================================

set growth      [expr {1.0 + $::env(PLACE_GROWTH_PCT) / 100.0}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area * $growth + $macro_area) / $utilization}]

# Lane edges fall on the macro grid of 0.432 um (sites and M5 tracks), and
# the height on whole rows.
set lane_step   [expr {0.432 * $::env(LANES)}]
set core_width  [expr {$lane_step * round(sqrt($core_area / $::env(CORE_ASPECT)) / $lane_step)}]
set core_height [expr {0.27 * ceil($core_area / $core_width / 0.27)}]
puts [format "Derived core %10.3f x %.3f um" $core_width $core_height]

# A level whose outline is already fixed at the top keeps it (CORE_SIZE),
# so its views and pins stay where the top placed them.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
    puts [format "Held core    %10.3f x %.3f um, %.1f%% of it for the grown cells and macros" \
        $core_width $core_height [expr {100.0 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]]
}
set margin      $::env(CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "Cell area    %10.1f um2" $cell_area]
puts [format "Macro area   %10.1f um2" $macro_area]
puts [format "Core         %10.3f x %.3f um" $core_width $core_height]
puts [format "Die          %10.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $::env(SITE)

source $::env(TRACKS_TCL)

# The layer range is kept in the database for the later stages and checks.
set tech [ord::get_db_tech]
lassign $::env(SIGNAL_LAYERS) bottom top
$block setMinRoutingLayer [[$tech findLayer $bottom] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top] getRoutingLevel]

write_db $stage_dir/2_1_floorplan.odb
