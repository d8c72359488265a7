# ---------------------------------------------------------------------------
# adm_quad.power-func.toml  Functional power and drop of the partition
# ---------------------------------------------------------------------------

[power]
mode = "func"

[power.macro_mw]
fakeregfile_32x46 = 1.6
fakeram_32x46     = 1.0

# Release 1.2 recovers power in the partition, where each milliwatt counts
# eight times at the top: its standard cells draw 10% less than release
# 1.1's 58.8 mW at peak load, and its eight macros keep the 10.4 mW that
# the specification fixes for them, so 52.9 + 10.4 mW at most.
[[goal]]
figure = "power_mw"
max    = 63.3
