# ---------------------------------------------------------------------------
# calpe_adm_eco.toml  Sign-off of the top level after the ECO
# ---------------------------------------------------------------------------

include  = ["signoff/calpe_adm.limits.toml", "signoff/calpe_adm.sources.toml", "signoff/calpe_adm_eco.power-$variant.toml"]
design   = "designs/calpe_adm_eco.json"
patience = 4

# The shift-mode power and drop run is the variant shift (-D variant=shift).
[vars]
variant = "func"

# ===========================================================================
# Results of the flow
# ===========================================================================

[files]
synth = "build/calpe_adm/1_synth.v"
odb   = "build/calpe_adm_eco/6_final.odb"
gds   = "build/calpe_adm_eco/6_final.gds"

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
# Ports the specification's budgets leave open
# ===========================================================================

# Clock and reset inputs have the budgets' driver and load.
[[timing.port]]
name    = "core_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "fabric_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "test_mode"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "scan_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "shift_clk_out"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift mode the functional links carry no data, and keep their
# functional budgets against the group clocks.
[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rel*"
modes     = ["shift"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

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
lef    = "build/adm_quad_eco/views/adm_quad.lef"
gds    = "build/adm_quad_eco/6_final.gds"
lib    = { slow = "build/adm_quad_eco/views/adm_quad_slow.lib", typical = "build/adm_quad_eco/views/adm_quad_typical.lib", fast = "build/adm_quad_eco/views/adm_quad_fast.lib" }
report = "build/signoff/adm_quad_eco/report.json"

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# In shift mode the fabric flops shift on group 0's edges, and the chains
# cross from fabric flops into u_quad0's scan inputs. Entries
# take crossings in order, so this one stands first: in run T12 the chain's
# last fabric flop was the payload flop u_ahb.req_addr[2], which the
# payload's entry below would otherwise take.
[[crossing]]
scheme = "other"
from   = ["u_ahb.*"]
to     = ["u_quad0.scan_in"]
reason = "scan path: the partition reads scan_in only with scan_en high, when both ends shift on group 0's edges"

# The configuration handshake between fabric_clk and core_clk. Each flag
# passes a two-flop synchronizer of its own.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_cfg.ack", "u_cfg.busy", "u_cfg.down"]
reason = "request and acknowledge flags of the configuration handshake"

# The request's payload holds from req until the fabric side sees ack and
# busy low, and the response from ack until req falls.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_op", "u_ahb.req_addr", "u_ahb.req_wdata"]
reason = "request payload, taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.rsp_rdata"]
reason = "response data, taken once the synchronized acknowledge is seen"

# Each asynchronous reset passes a synchronizer of its own domain.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, synchronized release"

# In shift mode the resets are held inactive.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "resets are held inactive while shifting"

# ===========================================================================
# Scan
# ===========================================================================

# The retimed enable reaches the scan flops through a gate on test_mode, so
# functional mode holds both ports low. The chains rewire the partitions'
# scan inputs, which the RTL ties low. A partition reads them only while its
# own scan_en is high, and its own equivalence proves that, so they are held
# low here as well.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_quad*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched after placement, so the chains exist only in the final netlist"

# AHB-Lite slaves treat NONSEQ and SEQ alike and answer IDLE and BUSY with
# OKAY, so HTRANS[0] carries nothing that the slave uses.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer from IDLE and BUSY"

# Each chain passes from a group to the next later group through a lockup
# latch on the launching group's clock.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between shift groups"

# ===========================================================================
# ECO against release 1.0
# ===========================================================================

# The top keeps release 1.0's netlist and layout. Only the partition's
# views and GDS are new. The ECO's database is a copy of the released one,
# which sign-off refuses as a start since it is the final layout itself,
# so the start is the DEF that release 1.0 wrote from that database.
[frozen]
start  = "build/calpe_adm/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
