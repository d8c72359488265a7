# ---------------------------------------------------------------------------
# timing.tcl  Constraints, wire models and cell choice
# ---------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
set_dont_use $::env(DONT_USE)
