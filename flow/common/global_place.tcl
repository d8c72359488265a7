# ---------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set input_db  $stage_dir/2_floorplan.odb
source flow/common/load.tcl
source flow/common/timing.tcl

# A buffer at every port keeps the partition's inner loads off the top's
# wires (srv_mask also feeds the lanes' late select). The buffers are kept
# from resizing and removal, because timing repair otherwise unbuffers a
# port or hangs a long-wire buffer between the pin and its own buffer.
# global_connect must come first, since it leaves dont_touch cells alone.
set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
global_connect
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $stage_dir/3_1_gplace.odb
