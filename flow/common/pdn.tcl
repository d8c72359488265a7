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

# The memories have no layout, so each strap via leaves an M4 patch of the
# bar's 96 nm height in the GDS, an even multiple of the M4 width that rule
# M4.W.3 forbids (1,977 markers at the top in run T8). A 120 nm M4 cover,
# a width of the layer's width table, runs along the whole of each bar and
# swallows the patches. Sign-off draws the black boxes' LEF pins in when it
# checks the partition alone, and a cover that started 0.384 um in from the
# bar's west end made a step with the drawn bar there (rule M4.AUX.3, run
# Q13).
set block  [ord::get_db_block]
set m4     [[[ord::get_db] getTech] findLayer M4]
set cover  [expr {round(0.120 * $dbu)}]
set covers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set orient  [$inst getOrient]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} continue
        set swire [lindex [$net getSWires] 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                set x0 [expr {[$outline xMin] + [$box xMin]}]
                set x1 [expr {[$outline xMin] + [$box xMax]}]
                switch $orient {
                    R0      { set middle [expr {[$outline yMin] + ([$box yMin] + [$box yMax]) / 2}] }
                    MX      { set middle [expr {[$outline yMax] - ([$box yMin] + [$box yMax]) / 2}] }
                    default { error "macro [$inst getName] stands in $orient" }
                }
                odb::dbSBox_create $swire $m4 $x0 [expr {$middle - $cover / 2}] $x1 [expr {$middle + $cover / 2}] STRIPE
                incr covers
            }
        }
    }
}
puts "Macro supply bars covered: $covers"

write_db $stage_dir/2_4_pdn.odb
