# ---------------------------------------------------------------------------
# adm_quad.power-shift.toml  Shift-mode power and drop of the partition
# ---------------------------------------------------------------------------

name = "adm_quad-shift"

# The window opens once every chain carries the random stream. The run
# stops after the return from shift (+no_return_fill), so that its clock
# is the shift clock.
[power]
mode      = "shift"
workload  = "+test=shift +no_return_fill"
from_ns   = "shift_window_start_ns"
to_ns     = "shift_window_end_ns"

[power.macro_mw]
fakeregfile_32x46 = 0.1
fakeram_32x46     = 0.1

# Shift power stays at or below release 1.1's 9.0 mW.
[[goal]]
figure = "power_mw"
max    = 9.0
