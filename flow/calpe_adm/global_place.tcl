# ---------------------------------------------------------------------------
# global_place.tcl  Top port buffers and global placement
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set input_db   $stage_dir/2_4_grid.odb
source flow/common/load.tcl
source flow/common/timing.tcl

# ===========================================================================
# Port buffers
# ===========================================================================

# test_mode and scan_en sit under case analysis, which buffer_ports skips,
# so they get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell $::env(DRIVER_CELL)
foreach name {test_mode scan_en} {
    insert_buffer -buffer_cell $::env(DRIVER_CELL) -net $name -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# ===========================================================================
# Global placement
# ===========================================================================

# The ports are placed by now, so they pull on their logic. The first pass
# holds each unit's registers in its region. A region is a fence for every
# other cell, so in runs T4 and T5 the gates packed just outside the
# regions' edges, and every global-route overflow lay in those packs. The
# registers are therefore held where the first pass left them, the regions
# are removed, and a second pass places the gates around them.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

set block [ord::get_db_block]
set held {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "[llength $held] unit registers held for the second pass"

global_placement -density $::env(PLACE_DENSITY) -timing_driven
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

write_db $stage_dir/3_1_global.odb

