# ---------------------------------------------------------------------------
# calpe_adm.power-shift.toml  Shift-mode power and drop of the top
# ---------------------------------------------------------------------------

name = "calpe_adm-shift"

# The window opens once every chain carries the random stream.
[power]
mode      = "shift"
workload  = "test=shift"
from_ns   = "shift_window_start_ns"
to_ns     = "shift_window_end_ns"

# A partition would otherwise count with its functional run's 69.1 mW. Until
# it has a shift run of its own, its shift power is estimated from that run.
# The clock tree, flops and macros switch at the 156.25 MHz shift clock, the
# combinational logic 1.87 times as often (0.0625 against 0.0335 flop
# transitions a core cycle), and each of its eight macros adds 0.1 mW. That
# gives 11.0 mW.
[power.macro_mw]
adm_quad = 11.0
