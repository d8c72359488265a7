# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top and every partition copy
# ---------------------------------------------------------------------------

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out       $::env(FLAT_OUT)
set partition $::env(FLAT_PARTITION)
set plant     [expr {[info exists ::env(FLAT_PLANT)] ? $::env(FLAT_PLANT) : ""}]
set summary   {}

proc record {key value} {
    lappend ::summary [list $key $value]
}

# Each step's end goes to the log with the seconds since the start.
set start [clock seconds]
proc step {name} {
    puts "step $name done at [expr {[clock seconds] - $::start}] s"
}

# The kit's SIMPLE libraries have a timing group on an output pin.
suppress_msg 1212

# ===========================================================================
# Views and netlists
# ===========================================================================

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# The planted fault "link" leaves the partition's netlist out.
if {$plant ne "link"} {
    read_verilog $::env(FLAT_PARTITION_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Tap and fill cells have no Liberty view and no signal pin, so they stand
# as black boxes. Any other cell without a view is an unlinked cell.
set physical 0
set unlinked {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set inst [$leaves next]
    if {[$inst liberty_cell] ne "NULL"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst cell] name]]} {
        incr physical
    } else {
        lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
    }
}
$leaves finish
record leaf_instances [sta::network_leaf_instance_count]
record physical_cells $physical
record unlinked [llength $unlinked]
foreach name [lrange $unlinked 0 9] {
    record unlinked_cell $name
}

set copies {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $partition} {
        lappend copies [get_full_name $inst]
    }
}
record partitions [llength $copies]
step link

# ===========================================================================
# Parasitics
# ===========================================================================

# The planted fault "spef" leaves the last copy without its parasitics.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    set copies [expr {$::plant eq "spef" ? [lrange $::copies 0 end-1] : $::copies}]
    foreach copy $copies {
        read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
    }
}

read_parasitics
step parasitics

# ===========================================================================
# Constraints
# ===========================================================================

# The port budgets count from the propagated clock arrival, so the SDC
# is read as after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach memory $::env(FLAT_MEMORIES) {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay $cells
    }
}

# The SDC sets the port loads after the SPEF was read, and the timer
# keeps the old load on those nets until the SPEF is read again. The
# copies are read again too, because the top's SPEF alone leaves every
# net across a partition edge partly annotated.
read_parasitics
step constraints

# ===========================================================================
# Planted shift faults
# ===========================================================================

# "latency" adds 300 ps of wire ahead of one register clock pin of
# u_quad5 (group 2). "share" moves u_quad4 from group 2 to group 0.
if {$plant eq "latency"} {
    foreach sink [all_registers -clock_pins] {
        if {[string match u_quad5/* [get_full_name $sink]]} break
    }
    set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction==output"]
    set_assigned_delay -net -from $driver -to $sink 300
    record planted_sink [get_full_name $sink]
}
if {$plant eq "share"} {
    set moved [get_pins u_quad4/clk]
    set group0 [get_nets -of_objects [get_pins u_quad0/clk]]
    disconnect_pin [get_nets -of_objects $moved] $moved
    connect_pin $group0 $moved
    record planted_pin u_quad4/clk
}

# ===========================================================================
# Slack
# ===========================================================================

# Slack is recorded in ps. A session with no constrained path records
# none, which the verdict counts as a failure.
proc slack_ps {value} {
    if {abs($value) > 1e-3} {
        return none
    }
    return [format %.1f [expr {$value * 1e12}]]
}

sta::worst_slack_cmd max
record setup_wns [slack_ps [sta::worst_slack_cmd max]]
record setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
record hold_wns  [slack_ps [sta::worst_slack_cmd min]]
record hold_tns  [slack_ps [sta::total_negative_slack_cmd min]]

record setup_failing_endpoints [sta::endpoint_violation_count max]
record hold_failing_endpoints  [sta::endpoint_violation_count min]
step slack

# ===========================================================================
# Slew limits
# ===========================================================================

# The partitions' timing views carry no limit on their pins, so only the
# flat netlist shows the slew that a top wire leaves at a partition's
# first cells. Slews are recorded in ps.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_pins {}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
        lappend slew_pins [list $pin $slew]
    }
}
record slew_violations [llength $slew_pins]
if {[llength $slew_pins] > 0} {
    lassign [lindex [lsort -real -decreasing -index 1 $slew_pins] 0] pin slew
    record slew_worst_pin $pin
    record slew_worst_ps $slew
}
step slew

# ===========================================================================
# Parasitic annotation and unclocked registers
# ===========================================================================

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no count"
}

# The report also lists outputs that drive no net, such as the tree's
# dummy loads. Those have no wire to annotate and are counted apart.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        return -1
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] +
                  [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
}

set missing {}
set open_outputs 0
foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} break
    if {[load_count $name] == 0} {
        incr open_outputs
    } else {
        lappend missing $name
    }
}
if {[llength $missing] + $open_outputs != $listed} {
    error "report_parasitic_annotation listed [expr {[llength $missing] + $open_outputs}] drivers and counted $listed"
}
record unannotated [llength $missing]
record partially_unannotated $partial
record open_outputs $open_outputs
foreach name [lrange $missing 0 9] {
    record unannotated_driver $name
}

set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
    }
}
record unclocked_register_pins $unclocked
step annotation

# ===========================================================================
# Worst paths
# ===========================================================================

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 1 1 1 0 0
sta::set_report_path_digits 1
sta::redirect_file_begin $out.rpt
foreach side {max min} title {Setup Hold} {
    puts "$title, $mode mode, $corner corner, 10 worst endpoints"
    puts ""
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    sta::report_path_ends [lrange $ends 0 9]
    puts ""
}
sta::redirect_file_end
step paths

# ===========================================================================
# Shift clock arrivals
# ===========================================================================

# For every register clock pin, the early and late arrival of the rising
# edge of each clock that reaches it upright, in ps. Clock gates drive a
# clock and are no sinks. An inverted arrival is kept apart.
proc rise_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            set key [list $clock [expr {$mark eq "^" ? "upright" : "inverted"}]]
            set time [expr {[$path arrival] * 1e12}]
            if {[dict exists $found $key $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $key $side]]
            }
            dict set found $key $side $time
        }
        $paths finish
    }
    return $found
}

proc register_kind {pin} {
    set kind ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set kind gate
            break
        }
        if {$role eq "Reg Clk to Q"} {
            set kind flop
        } elseif {$role eq "Latch En to Q"} {
            set kind latch
        }
    }
    $edges finish
    return $kind
}

# The path from the master clock through each divider to its group mux,
# which the timer keeps as the generated clock's source latency, gives
# the clock pins that two groups share. Each clock pin on it is written
# from the root down with its early and late arrival of the master edge.
proc edge_arrival {pin clock} {
    set found {}
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} continue
                set time [expr {[$path arrival] * 1e12}]
                if {[dict exists $found $side]} {
                    set time [tcl::mathfunc::$side $time [dict get $found $side]]
                }
                dict set found $side $time
            }
            $paths finish
        }
    }
    return $found
}

proc source_path {clock} {
    set source [lindex [[sta::find_clock $clock] sources] 0]
    set latest -1
    set pins {}
    set edges [[lindex [$source vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]} continue
        set input [$edge from_pin]
        foreach transition {rise fall} {
            set paths [[lindex [$input vertices] 0] path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp "^\\S+ \\S+ \\S+ (\\S+) \\S \\(genclk\\).*-to \\{$clock\\}" [$path tag] -> master]} continue
                if {[$path arrival] > $latest} {
                    set latest [$path arrival]
                    set pins [lreverse [$path pins]]
                    set root $master
                }
            }
            $paths finish
        }
    }
    $edges finish
    set entries {}
    foreach pin $pins {
        set times [edge_arrival $pin $root]
        if {[dict size $times] == 2} {
            lappend entries [list [get_full_name $pin] [dict get $times min] [dict get $times max]]
        }
    }
    return $entries
}

if {$mode eq "shift"} {
    set dump [open $out.clocks.tmp w]
    puts $dump "# pin cell kind scan clock orientation early_ps late_ps"
    foreach pin [all_registers -clock_pins] {
        set kind [register_kind $pin]
        if {$kind eq "" || $kind eq "gate"} continue
        set liberty [[$pin instance] liberty_cell]
        set cell [$liberty name]
        set scan [expr {[$liberty find_liberty_port SE] ne "NULL"}]
        if {$cell in $::env(FLAT_MEMORIES)} {
            set kind memory
        }
        set times [rise_arrivals $pin]
        if {![dict size $times]} {
            puts $dump "[get_full_name $pin] $cell $kind $scan none none 0 0"
        }
        dict for {key entry} $times {
            lassign $key clock orientation
            puts $dump [format "%s %s %s %d %s %s %.2f %.2f" [get_full_name $pin] $cell $kind $scan \
                            $clock $orientation [dict get $entry min] [dict get $entry max]]
        }
    }
    foreach clock [lsort [lmap clock [all_clocks] {sta::get_name $clock}]] {
        if {![string match shift_clk* $clock] || $clock eq "shift_clk_out"} continue
        foreach entry [source_path $clock] {
            puts $dump [format "source %s %s %.2f %.2f" $clock {*}$entry]
        }
    }
    close $dump
    file rename -force $out.clocks.tmp $out.clocks
    step arrivals
}

# ===========================================================================
# Summary
# ===========================================================================

record mode $mode
record corner $corner
record complete 1
set file [open $out.summary w]
foreach entry $summary {
    puts $file [join $entry " "]
}
close $file
