# ---------------------------------------------------------------------------
# adm_quad_ports.sdc  Partition derates, drivers and port budgets
# ---------------------------------------------------------------------------

# The mode file has created the one clock on port clk.
set clock  [lindex [all_clocks] 0]
set period [get_property $clock period]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both memories have a typical view only, so they get twice the derate.
foreach memory {fakeregfile_32x46 fakeram_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
}

# ===========================================================================
# Drivers and loads
# ===========================================================================

# write_timing_model would count a driving cell on clk into every arc of
# the partition's timing view, so the session that writes it sets
# timing_view and leaves the clock port undriven.
if {[info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

# Every port has one register behind it in the partition, so the top side
# gets three quarters of the period from its register to the pin. The
# quarter left (200 ps in func) covers the pin wire, one buffer and setup,
# or clock-to-output and the wire out.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival [get_property $clock name]]
set top_side    [expr {0.75 * $period}]

# The broadcast and the charge load a register beside each lane, up to
# 100 um from the north pins, so they leave half the period to the partition.
set lane_side [expr {0.5 * $period}]
set_input_delay  {*}$outside -max $lane_side [get_ports {bc_* wb_*}]
set_input_delay  {*}$outside -min 0          [get_ports {bc_* wb_*}]

# The reset closes rel_ready on the south edge before its register, so it
# also leaves half the period to the partition.
set_input_delay  {*}$outside -max $lane_side [get_ports rst]
set_input_delay  {*}$outside -min 0          [get_ports rst]

# cfg_valid is the load enable of about 55 request registers spread over
# the lanes, so the configuration request also leaves half the period to
# the partition.
set_input_delay  {*}$outside -max $lane_side [get_ports {cfg_valid cfg_op* cfg_port* cfg_queue* cfg_wdata*}]
set_input_delay  {*}$outside -min 0          [get_ports {cfg_valid cfg_op* cfg_port* cfg_queue* cfg_wdata*}]

# The pool_free registers stand beside the pool arithmetic, whose path
# from them takes the whole period, 67 to 106 um south of their pins (run
# Q14). Placed at the pins they cost that path 48 ps. The free pool
# therefore also leaves half the period to the partition.
set north_inputs  [get_ports {pool_free*}]
set north_outputs [get_ports {pool_delta* pool_underflow cfg_done cfg_rdata* srv_*}]
set_input_delay  {*}$outside -max $lane_side $north_inputs
set_input_delay  {*}$outside -min 0          $north_inputs
set_output_delay {*}$outside -max $top_side $north_outputs
set_output_delay {*}$outside -min 0         $north_outputs

# Release link (south edge). The top only passes it between the die edge
# and the partition, 3 um apart, while rel_ready merges the four lanes'
# FIFO state, so half the period is the partition's.
set_input_delay  {*}$outside -max $lane_side [get_ports {rel_valid rel_data*}]
set_input_delay  {*}$outside -min 0          [get_ports {rel_valid rel_data*}]
set_output_delay {*}$outside -max $lane_side [get_ports rel_ready]
set_output_delay {*}$outside -min 0          [get_ports rel_ready]

# Scan
set_input_delay  {*}$outside -max $top_side [get_ports scan_in*]
set_input_delay  {*}$outside -min 0         [get_ports scan_in*]
set_output_delay {*}$outside -max $top_side [get_ports scan_out*]
set_output_delay {*}$outside -min 0         [get_ports scan_out*]

# The retimed scan_en leaves the top's group 3 flop one group offset (a
# quarter of the shift period) before the group 0 edge that must see it.
# The top takes half of that, so the partition keeps an eighth of the
# period for its enable tree.
set enable_side [expr {0.875 * $period}]
set_input_delay  {*}$outside -max $enable_side [get_ports scan_en]
set_input_delay  {*}$outside -min 0            [get_ports scan_en]
