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

global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_io
global_connect

write_db $stage_dir/3_1_global.odb

