# ---------------------------------------------------------------------------
# calpe_adm_eco.power-func.toml  Functional power and drop of the top
# ---------------------------------------------------------------------------

# Each partition counts with the power of its own sign-off run, which
# takes 1.6 mW for each counter macro and 1.0 mW for each profile macro.
[power]
mode = "func"
