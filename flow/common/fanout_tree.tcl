# ---------------------------------------------------------------------------
# fanout_tree.tcl  Buffer tree over the loads of a high-fanout net
# ---------------------------------------------------------------------------

# Each level splits the loads into groups of at most FANOUT neighbours:
# columns by x, as many as the loads' spread in x against y calls for, and
# runs by y within each column. A buffer at the centre of each group drives
# it, and the buffers are the loads of the next level up. Left to
# repair_design, a net under case analysis gets a chain of buffers instead.
proc fanout_tree {net fanout leaf_master upper_master} {
    set block [ord::get_db_block]

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $x $y $iterm]
        }
    }

    set master [[ord::get_db] findMaster $leaf_master]
    set level 0
    while {[llength $loads] > $fanout} {
        set count [expr {int(ceil([llength $loads] / double($fanout)))}]

        # Columns
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set columns [expr {max(1, min($count, int(round(sqrt($count * double($width) / $height)))))}]
        set per_column [expr {int(ceil([llength $loads] / double($columns)))}]

        set groups {}
        set sorted [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $sorted]} {incr first $per_column} {
            set column [lsort -integer -index 1 [lrange $sorted $first [expr {$first + $per_column - 1}]]]
            set runs [expr {int(ceil([llength $column] / double($fanout)))}]
            set size [expr {int(ceil([llength $column] / double($runs)))}]
            for {set start 0} {$start < [llength $column]} {incr start $size} {
                lappend groups [lrange $column $start [expr {$start + $size - 1}]]
            }
        }

        # One buffer for each group
        set next {}
        foreach group $groups {
            set name [format "%s_tree_%d_%d" [$net getName] $level [llength $next]]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y iterm
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $output
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            [$buffer findITerm Y] connect $output
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
        }
        puts "[$net getName]: level $level, [llength $next] buffers in $columns columns"

        set loads $next
        set master [[ord::get_db] findMaster $upper_master]
        incr level
    }
}
