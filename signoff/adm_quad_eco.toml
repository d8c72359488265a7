# ---------------------------------------------------------------------------
# adm_quad_eco.toml  Sign-off of the partition after the ECO
# ---------------------------------------------------------------------------

include = ["signoff/adm_quad.limits.toml", "signoff/adm_quad_eco.power-$variant.toml"]
design  = "designs/adm_quad_eco.json"

# The shift-mode power and drop run is the variant shift (-D variant=shift).
[vars]
variant = "func"

# ===========================================================================
# Results of the flow
# ===========================================================================

[files]
synth = "build/adm_quad_eco/1_synth.v"
odb   = "build/adm_quad_eco/6_final.odb"
gds   = "build/adm_quad_eco/6_final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/adm_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adm_quad_shift.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================

# Every partition port has its register right behind the pin, so three
# quarters of each period belong to the top.
[[timing.port]]
name    = "clk"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The broadcast and the charge load a register beside each lane, so half
# the period is the partition's.
[[timing.port]]
name       = "bc_*"
input_pct  = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "wb_*"
input_pct  = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The free pool's registers stand beside the pool arithmetic, up to
# 106 um from the pins, so half the period is the partition's.
[[timing.port]]
name       = "pool_free*"
input_pct  = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The top only passes the release link between the die edge and the
# partition, so half the period is the partition's.
[[timing.port]]
name       = "rel_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# cfg_valid enables the request registers across the lanes.
[[timing.port]]
name       = "cfg_*"
input_pct  = [0, 50]
output_pct = [0, 75]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The reset closes rel_ready on the south edge before its register.
[[timing.port]]
name       = "rst"
input_pct  = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The top retimes scan_en on the group 3 clock, a quarter of the shift
# period before the group 0 edge, and keeps half of that quarter, so the
# partition's enable tree has an eighth of the period.
[[timing.port]]
name       = "scan_en"
input_pct  = [0, 87.5]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "*"
input_pct  = [0, 75]
output_pct = [0, 75]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ===========================================================================
# Macros
# ===========================================================================

# The kit's models OR new data into the old word, so the project's own
# models with a plain write stand in for both memories.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/macro_models/fakeram_32x46.sv"]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched after placement, so the chains exist only in the final netlist"

# ===========================================================================
# ECO against release 1.0
# ===========================================================================

# Start cells stay where release 1.0 placed them, and the clock tree,
# ports and pins stay as they are. The five gates of the old ready bound
# that the new cone leaves without loads are removed.
[frozen]
start  = "build/adm_quad/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_37094_", "_37101_", "_37102_", "_37103_", "_37104_"]
reason = "gates of the release 1.0 ready bound, left without loads by the new cone and removed"

# The new synthesis has ten gates in the cone of rel_ready that no net of
# release 1.0 already carries, and five old gates lose every load. Sizes
# and start cells stay. The nets whose pins change are the ten new ones and
# 22 old ones (cone inputs that gain or lose a pin), and the router may
# move at most one neighbouring net for each new cell.
[[goal]]
figure = "cells_added"
max    = 10

[[goal]]
figure = "cells_removed"
max    = 5

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 42
