# ---------------------------------------------------------------------------
# forward_paths.tcl  Setup of the lanes' forwarding paths at SS
# ---------------------------------------------------------------------------

set input_db $::env(STAGE_DIR)/6_final.odb
set ::clock_tree_built 1
set ::sdc_after_parasitics 1
set ::env(CORNERS) slow
source flow/common/corners.tcl
read_spef -corner slow $::env(STAGE_DIR)/6_final.spef
read_constraints

# Into the hit flag and the kept word (the word's flops, or its gates'
# enables once it is gated), and from the kept word on
set report $::env(REPORT_DIR)/6_forward_paths.txt
set out [open $report w]
foreach {label pins} [list \
    "to forward_hit"             [get_pins -quiet *forward_hit*/D] \
    "to forward_word"            [get_pins -quiet -hierarchical {*forward_word*/D *u_forward_word*u_icg/ENA}] \
    "from forward_word"          [get_pins -quiet -hierarchical {*forward_word*/CLK}]] {
    if {[llength $pins] == 0} {
        error "forward paths: no pins $label"
    }
    if {[string match from* $label]} {
        set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    }
    set path [lindex $paths 0]
    puts $out [format "%-18s %4d pins, worst setup slack %6.1f ps, %s -> %s" $label [llength $pins] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $out
puts [exec cat $report]
