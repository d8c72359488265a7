# ---------------------------------------------------------------------------
# calpe_adm.power-shift.toml  Shift-mode power and drop of the top
# ---------------------------------------------------------------------------

name = "calpe_adm-shift"

# The window opens once every chain carries the random stream. The run
# stops after the return from shift (+no_return_fill), so that its clock
# is the shift clock.
[power]
mode      = "shift"
workload  = "test=shift +no_return_fill"
from_ns   = "shift_window_start_ns"
to_ns     = "shift_window_end_ns"

# A partition would otherwise count with its functional run's power. Its
# own shift variant (-D variant=shift in signoff/adm_quad.toml), on the
# same workload with 0.1 mW for each of its eight macros, gives 8.44 mW
# (run Q26, 8.4396 mW; 8.48 in run Q23, 9.0 in release 1.1's run Q16).
[power.macro_mw]
adm_quad = 8.44
