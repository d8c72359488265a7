# ---------------------------------------------------------------------------
# calpe_adm_eco.power-shift.toml  Shift-mode power and drop of the top
# ---------------------------------------------------------------------------

name = "calpe_adm_eco-shift"

# The window opens once every chain carries the random stream.
[power]
mode      = "shift"
workload  = "test=shift"
from_ns   = "shift_window_start_ns"
to_ns     = "shift_window_end_ns"

# A partition would otherwise count with its functional run's power. Its
# own shift variant (-D variant=shift in signoff/adm_quad.toml), on the
# same test=shift workload with 0.1 mW for each of its eight macros, gives
# 9.0 mW (run Q13).
[power.macro_mw]
adm_quad = 9.0
