# ---------------------------------------------------------------------------
# calpe_adm_func.sdc  Top-level constraints, functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk   -period 800  [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ===========================================================================
# Mode
# ===========================================================================

# Test clocking is off, so every group mux passes core_clk, the fabric mux
# passes fabric_clk and shift_clk_out is held low.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] calpe_adm_common.sdc]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===========================================================================
# Descriptor and decision (core_clk, north middle)
# ===========================================================================

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 320 [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core -min 0   [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 320 [get_ports desc_ready]
set_output_delay {*}$core -min 0   [get_ports desc_ready]

set_output_delay {*}$core -max 360 [get_ports {dec_valid dec_data*}]
set_output_delay {*}$core -min 0   [get_ports {dec_valid dec_data*}]

# ===========================================================================
# Release links (core_clk, south edge)
# ===========================================================================

set_input_delay  {*}$core -max 280 [get_ports {rel*_valid rel*_data*}]
set_input_delay  {*}$core -min 0   [get_ports {rel*_valid rel*_data*}]
set_output_delay {*}$core -max 280 [get_ports rel*_ready]
set_output_delay {*}$core -min 0   [get_ports rel*_ready]

# ===========================================================================
# AHB-Lite slave (fabric_clk, west edge)
# ===========================================================================

set fabric [at_mean_arrival fabric_clk]

set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ===========================================================================
# Scan data
# ===========================================================================

# test_mode at 0 holds the retimed scan enable low through its gate, so
# every scan mux passes D and no scan input can change a register. Sign-off's
# equivalence check compares the netlist with the RTL under exactly this
# case. Setup into the scan inputs of the top's flops and of the partitions
# is therefore false here, and shift mode times it. Hold stays checked, so
# that repair in this mode also covers hold between flops of one group,
# which shift on the same edge. The scan flops and chains exist from scan
# insertion after global placement on.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs] > 0} {
    set_false_path -setup -to $scan_inputs
    set_false_path -setup -to [get_pins u_quad*/scan_in*]
}

# ===========================================================================
# Fabric and core crossing
# ===========================================================================

# The request payload is loaded before req rises and held until the
# synchronized ack falls, and req passes a two-flop synchronizer. One core
# period bounds the payload against req, so the payload has settled before
# the core samples it, and hold between the unrelated clocks does not apply.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The response, ack, busy and down come back the same way. The response is
# held until req falls, and the three levels pass two-flop synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ===========================================================================
# Resets (asynchronous)
# ===========================================================================

# Both resets assert asynchronously through the clear of their synchronizer
# and release through two flops, so one core period from the pin bounds
# them, and hold against a clock does not apply.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
