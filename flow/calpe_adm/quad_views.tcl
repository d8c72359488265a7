# ---------------------------------------------------------------------------
# quad_views.tcl  Partition abstract and timing view, one corner
# ---------------------------------------------------------------------------

set corner   $::env(QUAD_CORNER)
set folder   $::env(QUAD_VIEW_DIR)
set input_db $::env(QUAD_SOURCE)
source flow/common/load.tcl

# No driving cell on clk, which write_timing_model would count into every arc
set ::timing_view 1
read_sdc constraints/adm_quad_func.sdc
source $::env(RC_TCL)
if {$::env(QUAD_SPEF) ne ""} {
    read_spef $::env(QUAD_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

set raw_lib $folder/adm_quad_${corner}_raw.lib
write_timing_model -library_name adm_quad_$corner -cell_name adm_quad $raw_lib

# Derates and slew limits of the input pins (view_margins.tcl).
source flow/common/view_margins.tcl
view_margins $raw_lib $folder/adm_quad_${corner}_margins.tsv $folder/adm_quad_$corner.lib {VDD VSS}

# The abstract blocks every layer that the partition uses over its whole
# area, so the top routes over it on M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/adm_quad.lef
}
