# ---------------------------------------------------------------------------
# adm_quad_shift.sdc  Partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock
# ===========================================================================

# The top gives the partition its group's divided clock on clk in shift.
create_clock -name shift_clk -period 6400 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks shift_clk]
set_clock_uncertainty -hold  8  [get_clocks shift_clk]

# ===========================================================================
# Mode
# ===========================================================================

# Scan shift is on, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# ===========================================================================
# Ports
# ===========================================================================

source [file join [file dirname [info script]] adm_quad_ports.sdc]
