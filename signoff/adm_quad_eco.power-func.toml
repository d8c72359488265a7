# ---------------------------------------------------------------------------
# adm_quad_eco.power-func.toml  Functional power and drop of the partition
# ---------------------------------------------------------------------------

[power]
mode = "func"

[power.macro_mw]
fakeregfile_32x46 = 1.6
fakeram_32x46     = 1.0
