# ---------------------------------------------------------------------------
# ci_checks.tcl  Constraint, placement and supply checks
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set input_db  $stage_dir/3_place.odb
source flow/common/load.tcl
set faults {}

# ===========================================================================
# Constraints
# ===========================================================================

# Every SDC object must match something.
sta::redirect_string_begin
source flow/common/timing.tcl
set text [sta::redirect_string_end]
puts -nonewline $text
foreach line [split $text \n] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend faults "SDC: $line"
    }
}

# check_setup must be clean. SI pins that have no net yet wait for the
# chain stitching and are counted apart.
set block [ord::get_db_block]
set open_inputs {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        dict set open_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
    }
}

sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set open_scan 0
set unconstrained {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[string match "*unconstrained endpoints*" $section]} {
        if {[dict exists $open_inputs $name]} {
            incr open_scan
            continue
        }
        lappend unconstrained $name
    } else {
        lappend faults "check_setup: $section $name"
    }
}
foreach name $unconstrained {
    lappend faults "unconstrained endpoint: $name"
}
puts "Open scan inputs awaiting stitching: $open_scan"

# ===========================================================================
# Placement
# ===========================================================================

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# ===========================================================================
# Supplies
# ===========================================================================

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/ci_power_grid_$net.rpt} message]} {
        lappend faults "supply: $net grid check failed: $message"
    }
}

# ===========================================================================
# Verdict
# ===========================================================================

set kinds {}
foreach fault $faults {
    dict incr kinds [lindex [split $fault :] 0]
}
foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
}
dict for {kind count} $kinds {
    puts [format "%-24s %6d" $kind $count]
}
if {[llength $faults]} {
    puts "[llength $faults] faults"
    exit 1
}
puts "CI checks passed"
