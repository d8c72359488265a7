# ---------------------------------------------------------------------------
# link.tcl  Top netlist linked against the partition's abstract
# ---------------------------------------------------------------------------

source flow/common/load.tcl

set stage_dir $::env(STAGE_DIR)
read_verilog $stage_dir/1_synth.v
link_design $::env(DESIGN)

write_db $stage_dir/2_1_linked.odb
