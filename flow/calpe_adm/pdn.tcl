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
# Partition middles
# ===========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        set box [$inst getBBox]
        lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set middles [lsort -real $middles]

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

# M7 pairs of VSS and VDD straps at the wide-metal spacing. The drop
# analysis draws a partition's current at the middle of each of its M6
# supply pins, so one pair straddles the middle of every partition, and the
# pitch is a whole fraction of the partition pitch.
set m7_width   $::env(STRAP_M7_WIDTH)
set m7_spacing 0.072
set m7_pitch   $::env(STRAP_M7_PITCH)
set m7_offset  [expr {fmod([lindex $middles 0] - ($m7_width + $m7_spacing) / 2 - $core_x, $m7_pitch)}]
foreach middle $middles {
    set phase [expr {fmod($middle - ($m7_width + $m7_spacing) / 2 - $core_x - $m7_offset, $m7_pitch)}]
    set miss  [expr {min(abs($phase), $m7_pitch - abs($phase))}]
    if {$miss > 0.002} {
        error [format "M7 pair misses the middle of the partition at x = %.3f um by %.3f um" $middle $miss]
    }
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9 meshes under the bumps, VSS and VDD straps 1 um apart as the
# deck asks of wide metal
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
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Partitions
# ===========================================================================

# The partitions own M1 to M6 over their area, so the top only drops vias
# from its M7 straps onto their M6 supply pins.
define_pdn_grid -name partition -macro -cells $::env(PARTITION) -voltage_domains CORE \
    -halo [lrepeat 4 $::env(PARTITION_HALO)]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $stage_dir/2_4_grid.odb
