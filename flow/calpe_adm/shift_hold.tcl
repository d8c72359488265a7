# ---------------------------------------------------------------------------
# shift_hold.tcl  Top hold repair in shift mode at global route
# ---------------------------------------------------------------------------

set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set input_db   $::env(SHIFT_INPUT)
set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/slack.tcl
source flow/calpe_adm/grt_rc.tcl
set corner [lindex $corners 0]

# One corner is loaded in each session. With both, the group clocks took
# the fast corner's latency on the launching side and the slow one's on the
# capturing side, so a session at both saw hold misses of up to 280 ps
# that sign-off, one corner at a time, does not (run T8).
proc shift_slack {stage} {
    global corner
    return [format "%-24s%8.1f ps\n%-24s%8.1f ps" "$stage $corner WNS" [sta::worst_slack -corner $corner -max] \
        "$stage $corner hold" [sta::worst_slack -corner $corner -min]]
}

# The functional session cannot see the paths that only shift mode times:
# the phase counter into the divider flops at the leaves, and the chains
# between the fabric flops and group 0. These are false or constant in
# functional mode, so buffers on them cost it nothing.

# Scan hops from the fabric flops into core flops share their nets with
# functional paths, the configuration request's crossing among them, which
# must stay as it is (below). Each such hop gets a buffer of its own at its
# scan input, so that hold repair can pad the hop alone. On the shared nets
# repair stopped short of two hops into u_cfg.rsp_rdata (run T9). A later
# session finds the buffers in place.
set block [ord::get_db_block]
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hops 0
foreach inst [$block getInsts] {
    if {![string match u_ahb.* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} continue
            if {[string match u_ahb.* [[$iterm getInst] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            set name scan_hop_[incr hops]
            set buffer [odb::dbInst_create $block $hop_master $name]
            set hop_net [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $hop_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $hop_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
}
puts "Scan hops given a buffer of their own: $hops"
if {$hops > 0} {
    global_connect
    detailed_placement -max_displacement {400 200}
}

global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
set summary [open $report_dir/5_1_grt_shift_$corner.txt w]
puts $summary [shift_slack "shift before"]

# The configuration request crosses from fabric_clk to core_clk under a
# functional bound, which this session cannot see. Its nets stay free of
# shift-mode hold buffers: in run T8 they cost the bound 84 ps.
set front {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ahb\.req_(op|addr|wdata)} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
}
set crossing_nets {}
while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend crossing_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        if {[string match scan_hop_* [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend front [$output getNet]
            }
        }
    }
}
puts "Crossing nets held from hold repair: [llength $crossing_nets]"

# Endpoints behind the held nets can sit inside the margin without a
# miss, and repair stops at the first of them that it cannot mend (run T9
# kept a scan hop at -13.6 ps). Real misses are therefore repaired first
# with no margin, and the margin is added afterwards.
set ::env(HOLD_MARGIN) 0
repair_hold
set ::env(HOLD_MARGIN) $::env(GRT_HOLD_MARGIN)
repair_hold
foreach db_net $crossing_nets {
    $db_net setDoNotTouch 0
}
detailed_placement -max_displacement {400 200}
global_route \
    -congestion_iterations  10 \
    -congestion_report_file $report_dir/5_1_congestion_shift_$corner.rpt \
    -allow_congestion \
    -verbose
estimate_parasitics -global_routing
puts $summary [shift_slack "shift after"]
close $summary

write_db $::env(SHIFT_OUTPUT)
