# ---------------------------------------------------------------------------
# pdn.tcl  Top taps and power grid from the rails to M9
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set input_db  $stage_dir/2_3_pins.odb
source flow/common/load.tcl

# ===========================================================================
# Taps
# ===========================================================================

tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL)

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Top grid
# ===========================================================================

# M9 straps become the supply pins, which the bumps land on.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and the strip's own straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_M6_PITCH) -offset 1.504

# M7 pairs cross the partitions' M6 supply pins and leave most tracks free
# for top signals.
set m7_width $::env(STRAP_M7_WIDTH)
set m7_pitch $::env(STRAP_M7_PITCH)
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 1.0

# M8 and M9 meshes under the bumps
foreach layer {M8 M9} {
    set width $::env(STRAP_${layer}_WIDTH)
    set pitch $::env(STRAP_${layer}_PITCH)
    add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset 1.0
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches keep the via arrays within the deck's spacing rules above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Partitions
# ===========================================================================

# The partitions own M1 to M6 over their area, so the top only drops vias
# from its M7 straps onto their M6 supply pins.
define_pdn_grid -name partition -macro -cells $::env(PARTITION) -voltage_domains CORE \
    -halo [lrepeat 4 $::env(PARTITION_HALO)]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $stage_dir/2_4_grid.odb
