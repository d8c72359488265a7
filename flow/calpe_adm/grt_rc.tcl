# ---------------------------------------------------------------------------
# grt_rc.tcl  Top wire RC calibrated to extraction at global route
# ---------------------------------------------------------------------------

# Each factor scales the platform's value so that the global-route estimate
# of run T8's final netlist meets the flow's own extraction (6_final.spef).
# Capacitance was fitted on 7,773 nets of 0.5 fF and more, resistance on
# 17,749 driver-to-load paths, both against each layer's own share of the
# estimate, pin stubs included. The factors therefore also cover detours,
# layer changes and the extra vias of detailed routing.
# The estimate of a routed net takes these values alone, whatever
# set_wire_rc says, so clock and signal nets share them. M7 carries almost
# no wire and keeps the platform's value.

# ===========================================================================
# Routing layers
# ===========================================================================

# M2   R x0.62  C x0.94   extracted 29.7 ohm/um against 46.2, routes 11% shorter
# M3   R x0.72  C x0.70   extracted 0.12 fF/um against 0.15, routes 20% shorter
# M4   R x0.96  C x1.03   within 4% either way
# M5   R x0.66  C x0.53   3% of the wire, so both are loose (C 0.40 to 0.60)
# M6   R x1.31  C x1.18   the long buses extracted 21% more R and 12% more C
set_layer_rc -layer M2 -resistance 2.8663E-02 -capacitance 1.7347E-01
set_layer_rc -layer M3 -resistance 2.6154E-02 -capacitance 1.0777E-01
set_layer_rc -layer M4 -resistance 1.9496E-02 -capacitance 1.9512E-01
set_layer_rc -layer M5 -resistance 1.2738E-02 -capacitance 9.0944E-02
set_layer_rc -layer M6 -resistance 1.5539E-02 -capacitance 2.0785E-01

# ===========================================================================
# Vias
# ===========================================================================

# Every via x1.59, because detailed routing used twice the global routes'
# vias, each extracted at 17.4 ohm a cut.
set_layer_rc -via V1 -resistance 2.7348E-02
set_layer_rc -via V2 -resistance 2.7348E-02
set_layer_rc -via V3 -resistance 2.7348E-02
set_layer_rc -via V4 -resistance 1.8762E-02
set_layer_rc -via V5 -resistance 1.8762E-02
set_layer_rc -via V6 -resistance 1.3038E-02
