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

# scan_en is left free in this mode. The top retimes it on the group 3
# clock, so its change at the end of a shift reaches the group 0
# partitions one group offset (1.6 ns) before their next edge, and both
# the scan and the capture paths are timed.

# ===========================================================================
# Ports
# ===========================================================================

source [file join [file dirname [info script]] adm_quad_ports.sdc]
