# ---------------------------------------------------------------------------
# top_views.tcl  Top abstract and timing model, one corner
# ---------------------------------------------------------------------------

set corner   $::env(HANDOFF_CORNER)
set folder   $::env(HANDOFF_VIEW_DIR)
set input_db $::env(HANDOFF_TOP_DB)
source flow/common/load.tcl

# ===========================================================================
# Constraints
# ===========================================================================

# write_timing_model would count the clock ports' driving cell into every
# arc, so the session reads a copy of the functional SDC whose driving
# cell leaves the clocks out. The copy sits beside the common file that
# it sources.
set work $::env(HANDOFF_WORK_DIR)/sdc_$corner
file mkdir $work
set constraints $::env(HANDOFF_SDC_DIR)
file copy -force $constraints/calpe_adm_common.sdc $work

set channel [open $constraints/calpe_adm_func.sdc]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
    error "$constraints/calpe_adm_func.sdc: $count driving cells on all inputs, expected one"
}
set channel [open $work/calpe_adm_func.sdc w]
puts -nonewline $channel $text
close $channel

read_sdc $work/calpe_adm_func.sdc

# ===========================================================================
# Parasitics
# ===========================================================================

source $::env(RC_TCL)
read_spef $::env(HANDOFF_TOP_SPEF)
set_propagated_clock [all_clocks]

# ===========================================================================
# Views
# ===========================================================================

set raw_lib $folder/calpe_adm_${corner}_raw.lib
write_timing_model -library_name calpe_adm_$corner -cell_name calpe_adm $raw_lib

# Derates and slew limits of the input pins (view_margins.tcl).
source flow/common/view_margins.tcl
view_margins $raw_lib $folder/calpe_adm_${corner}_margins.tsv $folder/calpe_adm_$corner.lib {VDD VSS}

# The abstract blocks every layer over the whole die, so the chip routes
# nothing across the block.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/calpe_adm.lef
}
