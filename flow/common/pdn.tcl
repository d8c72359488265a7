# ---------------------------------------------------------------------------
# pdn.tcl  Well taps and the partition power grid
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set input_db  $stage_dir/2_3_macros.odb
source flow/common/load.tcl

# ===========================================================================
# Taps
# ===========================================================================

# Rows under each macro and its halo are cut, and every row segment gets a
# tap at each end, so the short rows beside the columns are covered too.
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

# M5 straps repeat with the lanes, STRAPS_PER_LANE to a lane, and the
# first pair stands just inside each lane's west edge. The rows east of
# every macro column, whose own strap the halo cuts, are then fed at both
# ends.
set core       [[ord::get_db_block] getCoreArea]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set lane_width [expr {double([$core dx]) / $dbu / $::env(LANES)}]
set m5_pitch   [expr {0.048 * round($lane_width / $::env(STRAPS_PER_LANE) / 0.048)}]

# The M6 straps are the partition's supply pins, which the top's M7 straps
# join from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_M6_PITCH) -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# Macro grid
# ===========================================================================

# Macro supply pins are M4 bars across the whole width. Straps of their own
# over each macro give every macro both nets whatever the core pitch. They
# are wider and denser than the core's, because the macros draw most of the
# partition's current and the first sign-off run lost 1.1% of the supply
# between the M6 straps and the macros' bars.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_STRAP_WIDTH) -spacing 0.072 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ===========================================================================
# Macro supply bars
# ===========================================================================

# The memories have no layout, so each strap via leaves in the GDS only its
# own M4 patch, the bar's 96 nm height, an even multiple of the M4 width
# that rule M4.W.3 forbids (1,977 markers at the top in run T8). Each such
# via gets a patch one half width shorter at each side (72 nm), which stays
# inside the bar. Two earlier forms are not kept: an M4 cover of 120 nm
# that started 0.384 um in made a step with the bar that sign-off draws in
# at the partition (rule M4.AUX.3, run Q13), and one over the bar's whole
# length stood 36 nm from the router's wires into the macros' west-edge
# pins at the top, which reads the partition without the bars (rule
# M4.S.2, run T10).
set block   [ord::get_db_block]
set m4      [[[ord::get_db] getTech] findLayer M4]
set m4_step [$m4 getWidth]
set trimmed [dict create]
set patches 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [$via getBottomLayer] ne $m4} continue
            set name [$via getName]
            if {![dict exists $trimmed $name]} {
                set height 0
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m4} {
                        set height [expr {[$shape yMax] - [$shape yMin]}]
                    }
                }
                if {$height % (2 * $m4_step) != 0 || ![$via hasParams]} {
                    dict set trimmed $name NULL
                    continue
                }
                set params [$via getViaParams]
                $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] - $m4_step / 2}]
                set odd [odb::dbVia_create $block ${name}_m4_odd]
                $odd setViaParams $params
                dict set trimmed $name $odd
                puts "Via $name: M4 patch $height to [expr {$height - $m4_step}] dbu high"
            }
            set odd [dict get $trimmed $name]
            if {$odd eq "NULL"} continue
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire $odd $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr patches
        }
    }
}
if {$patches == 0} {
    error "no macro strap via with an even M4 patch found"
}
puts "Macro strap vias with odd M4 patches: $patches"

write_db $stage_dir/2_4_pdn.odb
