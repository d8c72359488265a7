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
# Scan ports (west edge)
# ===========================================================================

# The tester drives scan_in and samples scan_out only while shifting, and
# shift mode times both against the group clocks. Here each port keeps its
# hold check on the clock of the register behind it, with no outside share,
# and its setup is cut with the scan data below.
set fabric_registers [lmap cell [all_registers -clock fabric_clk -cells] {get_full_name $cell}]

foreach port [get_ports scan_in*] {
    set clock $core
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
        if {[get_full_name $cell] in $fabric_registers} {
            set clock $fabric
        }
    }
    set_input_delay {*}$clock -max 0 $port
    set_input_delay {*}$clock -min 0 $port
}

foreach port [get_ports scan_out*] {
    set clock $core
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
        if {[get_full_name $cell] in $fabric_registers} {
            set clock $fabric
        }
    }
    set_output_delay {*}$clock -max 0 $port
    set_output_delay {*}$clock -min 0 $port
}

# ===========================================================================
# Scan data
# ===========================================================================

# test_mode at 0 holds the retimed scan enable low through its gate, so
# every scan mux passes D and no scan input can change a register. Sign-off's
# equivalence check compares the netlist with the RTL in this case. Case
# analysis alone leaves these paths timed, because the SI setup and hold
# checks of SDFHx1 keep an unconditional arc beside the two that depend on
# SE. The scan flops and chains exist from scan insertion after global
# placement on.
set core_scan_inputs   [get_pins -quiet -of_objects [all_registers -clock core_clk -cells] -filter "name == SI"]
set fabric_scan_inputs [get_pins -quiet -of_objects [all_registers -clock fabric_clk -cells] -filter "name == SI"]

# Setup into the scan inputs within each clock is false here, and shift mode
# times it. Hold stays checked, so that repair in this mode also covers hold
# between flops of one group, which shift on the same edge. A chain hop
# between a fabric flop and a core flop is left to the crossing bound below.
if {[llength $core_scan_inputs] > 0} {
    # Core flops and partitions read scan data only while shifting
    set_false_path -setup -from [get_clocks core_clk] -to [concat $core_scan_inputs [get_pins u_quad*/scan_in*]]

    # scan_out carries the functional value of the last flop of its chain,
    # which nothing samples in this mode
    set_false_path -setup -to [get_ports scan_out*]
}
if {[llength $fabric_scan_inputs] > 0} {
    # Fabric flops read scan data only while shifting
    set_false_path -setup -from [get_clocks fabric_clk] -to $fabric_scan_inputs
}

# ===========================================================================
# Fabric and core crossing
# ===========================================================================

# The request payload is loaded before req rises and held until the
# synchronized ack falls, and req passes a two-flop synchronizer. One core
# period bounds the payload against req, so the payload has settled before
# the core samples it, and hold between the unrelated clocks does not apply.
# The same bound holds the chain hops from fabric flops into core flops and
# partitions, which carry data only while shifting.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The response, ack, busy and down come back the same way. The response is
# held until req falls, and the three levels pass two-flop synchronizers.
# The chain hops from core flops into fabric flops are bounded alike.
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
