# ---------------------------------------------------------------------------
# port_buffers.tcl  The top's port buffers beside their ports
# ---------------------------------------------------------------------------

# Global placement spreads the port buffers with the logic that they feed.
# In run T14 it put the buffer of rel0_data[1] 165 um east of its port,
# under another partition, since only the south strip's bottom row runs
# under the partitions; the wire from the buffer to the partition's pin
# then missed the slew limit and setup. Each buffer that buffer_ports (or
# insert_buffer on test_mode and scan_en) put on a port's net goes back
# beside its port before legalization: x from the pin's middle and y from
# the pin's lower edge, each held inside the core, so the legalizer only
# shifts it along the row nearest the pin.
proc move_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [expr {round(0.27 * $dbu)}]
    set moved 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
        set pin [[lindex [$term getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - $dbu, ([$pin xMin] + [$pin xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $row, [$pin yMin]))}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $buffer_cell} continue
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "port buffers: $moved moved beside their ports"
    if {$moved == 0} {
        error "port buffers: none found on the ports' nets"
    }
}

# Worst setup path from or to each group of data ports, with slews and
# capacitances, and the worst slew on any pin of the group's nets. The
# report names the group, so the record can quote the worst of each.
proc report_port_groups {file title} {
    set out [open $file a]
    puts $out "=== $title"
    foreach {group from to} {
        release_inputs   {rel*_valid rel*_data*} {}
        release_ready    {}                      {rel*_ready}
        descriptor_in    {desc_valid desc_data*} {}
        descriptor_ready {}                      {desc_ready}
        decision_out     {}                      {dec_valid dec_data*}
    } {
        if {$from ne ""} {
            set ports [get_ports $from]
            set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
        } else {
            set ports [get_ports $to]
            set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
        }
        if {[llength $paths] == 0} {
            error "port report: no path for $group"
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        # Worst slew over every pin on the group's port nets and on the nets
        # that their buffers drive or are driven from (the wire to the
        # partition's pin, where run T14 missed the limit).
        set worst_slew 0.0
        set worst_pin  ""
        foreach port $ports {
            set nets [get_nets -quiet [get_full_name $port]]
            foreach pin [get_pins -quiet -of_objects $nets] {
                foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
                    lappend nets {*}[get_nets -quiet -of_objects $other]
                }
            }
            foreach pin [get_pins -quiet -of_objects $nets] {
                foreach property {slew_max_rise slew_max_fall} {
                    set slew [get_property $pin $property]
                    if {$slew > $worst_slew} {
                        set worst_slew $slew
                        set worst_pin  [get_full_name $pin]
                    }
                }
            }
        }
        puts $out [format "%-17s worst setup slack %7.1f ps at %s" $group $slack \
            [get_full_name [get_property $path endpoint]]]
        puts $out [format "%-17s worst slew        %7.1f ps at %s" $group $worst_slew $worst_pin]
    }
    close $out
}
