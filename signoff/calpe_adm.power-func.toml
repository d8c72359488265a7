# ---------------------------------------------------------------------------
# calpe_adm.power-func.toml  Functional power and drop of the top
# ---------------------------------------------------------------------------

# Each partition counts with the power of its own sign-off run.
[power]
mode = "func"

[power.macro_mw]
fakeregfile_32x46 = 1.6
fakeram_32x46     = 1.0
