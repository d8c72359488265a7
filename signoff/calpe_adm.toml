# ---------------------------------------------------------------------------
# calpe_adm.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include  = "signoff/calpe_adm.limits.toml"
design   = "design.json"
patience = 4

# ===========================================================================
# Results of the flow
# ===========================================================================

[files]
synth = "build/calpe_adm/1_synth.v"
odb   = "build/calpe_adm/6_final.odb"
gds   = "build/calpe_adm/6_final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/calpe_adm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/calpe_adm_shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/macro_models/fakeram_32x46.sv"]

[[macro]]
name = "adm_quad"
lef  = "build/adm_quad/views/adm_quad.lef"
gds  = "build/adm_quad/6_final.gds"
lib  = { slow = "build/adm_quad/views/adm_quad_slow.lib", typical = "build/adm_quad/views/adm_quad_typical.lib", fast = "build/adm_quad/views/adm_quad_fast.lib" }

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched after placement, so the chains exist only in the final netlist"

# ===========================================================================
# Power
# ===========================================================================

[power]
mode = "func"

[power.macro_mw]
fakeregfile_32x46 = 1.6
fakeram_32x46     = 1.0
