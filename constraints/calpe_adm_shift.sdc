# ---------------------------------------------------------------------------
# calpe_adm_shift.sdc  Top-level constraints, scan shift mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ===========================================================================
# Mode
# ===========================================================================

# Test clocking is on, so every mux passes its divided clock and the
# fabric_clk port reaches no register.
set_case_analysis 1 [get_ports test_mode]

# ===========================================================================
# Shift clocks
# ===========================================================================

# Each divided clock is created on the output of its group mux, a gate
# after the divider flop, because the tree builder stops on a generated
# clock at a register output. Group g rises 2g core cycles after group 0.
foreach group {0 1 2 3} {
    set rise [expr {1 + 4 * $group}]
    create_generated_clock -name shift_clk$group -source [get_ports core_clk] \
        -edges [list $rise [expr {$rise + 8}] [expr {$rise + 16}]] \
        [get_pins "u_test_clock.g_group\\\[$group\\\].u_mux.u_mux/Y"]
}

# The fabric flops shift on their own mux, with the group 0 edges.
create_generated_clock -name shift_clk0_fabric -source [get_ports core_clk] -edges {1 9 17} \
    [get_pins u_test_clock.u_fabric_mux.u_mux/Y]

# shift_clk_out forwards the group 0 clock to the tester.
create_generated_clock -name shift_clk_out -source [get_ports core_clk] -edges {1 9 17} \
    [get_ports shift_clk_out]

set_clock_uncertainty -setup 25 [get_clocks shift_clk*]
set_clock_uncertainty -hold  8  [get_clocks shift_clk*]

source [file join [file dirname [info script]] calpe_adm_common.sdc]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===========================================================================
# Scan ports (group clocks, west edge)
# ===========================================================================

# Each group's mean arrival is taken once, since every call walks all
# register clock pins of the flat design (about 15 s each).
foreach group {0 1 2 3} {
    set arrival($group) [at_mean_arrival shift_clk$group]
}

# Chain c starts with top flops of group c/4 and ends with top flops of
# the paired group (0 with 1, 2 with 3), as the scan stitching orders it.
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain / 4}]
    set last  [expr {$first ^ 1}]
    set_input_delay  {*}$arrival($first) -max 1600 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$arrival($first) -min 0    [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival($last)  -max 1600 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival($last)  -min 0    [get_ports "scan_out\[$chain\]"]
}

# scan_en switches in this mode. Its retiming flop on the group 3 clock
# samples it, and the retimed enable must reach every group by the next
# group 0 edge, which the group clocks time without an exception.
set_input_delay  {*}$arrival(3) -max 1600 [get_ports scan_en]
set_input_delay  {*}$arrival(3) -min 0    [get_ports scan_en]

# ===========================================================================
# Functional ports
# ===========================================================================

# These links carry no data while the chains shift. They keep their
# functional budgets against the group clock of the registers behind them,
# so every endpoint stays constrained.
set middle $arrival(2)
set_input_delay  {*}$middle -max 320 [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$middle -min 0   [get_ports {desc_valid desc_data*}]
set_output_delay {*}$middle -max 320 [get_ports desc_ready]
set_output_delay {*}$middle -min 0   [get_ports desc_ready]
set_output_delay {*}$middle -max 360 [get_ports {dec_valid dec_data*}]
set_output_delay {*}$middle -min 0   [get_ports {dec_valid dec_data*}]

# Release link Q enters u_quadQ, which is in group Q/2.
for {set quad 0} {$quad < 8} {incr quad} {
    set group $arrival([expr {$quad / 2}])
    set_input_delay  {*}$group -max 280 [get_ports "rel${quad}_valid rel${quad}_data*"]
    set_input_delay  {*}$group -min 0   [get_ports "rel${quad}_valid rel${quad}_data*"]
    set_output_delay {*}$group -max 280 [get_ports rel${quad}_ready]
    set_output_delay {*}$group -min 0   [get_ports rel${quad}_ready]
}

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set fabric [at_mean_arrival shift_clk0_fabric]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ===========================================================================
# Resets (asynchronous)
# ===========================================================================

# Both resets assert asynchronously through the clear of their synchronizer
# and release through two flops, so one core period from the pin bounds
# them, and hold against a clock does not apply.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
