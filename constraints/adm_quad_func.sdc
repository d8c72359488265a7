# ---------------------------------------------------------------------------
# adm_quad_func.sdc  Partition constraints, functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock
# ===========================================================================

create_clock -name core_clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ===========================================================================
# Mode
# ===========================================================================

# Scan shift is off in functional operation, so the scan muxes pass data.
set_case_analysis 0 [get_ports scan_en]

# ===========================================================================
# Ports
# ===========================================================================

source [file join [file dirname [info script]] adm_quad_ports.sdc]
