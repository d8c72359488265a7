# ---------------------------------------------------------------------------
# finish.tcl  Fill, final views and extracted timing
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $stage_dir/$::env(FINISH_DB)
set ::clock_tree_built 1
set ::sdc_after_parasitics 1
source flow/common/corners.tcl
source flow/common/slack.tcl

# ===========================================================================
# Fill
# ===========================================================================

# Plain fillers of every Vt, since the filler must match its neighbours'
# implant, and decap cells added after routing can break spacing to the
# wires over them.
filler_placement $::env(FILL_CELLS)

# global_connect leaves dont_touch cells alone, and the held clock tree of
# the top had lost its supply pins that way (910 pins in run T10), so the
# hold is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
check_placement -verbose

# ===========================================================================
# Final database
# ===========================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $stage_dir/6_final.odb
write_def     $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

# ===========================================================================
# Extracted timing
# ===========================================================================

# The kit has one set of RC rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/6_final.spef
}
read_constraints
report_port_references
stage_reports 6_final
