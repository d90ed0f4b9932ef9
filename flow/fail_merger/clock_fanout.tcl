# The builder can end a small gated tree on a root that drives all sixteen of its leaf buffers, twice the kit's
# fanout limit. The loads of each clock net over the limit are split in order across the die into groups of at
# most the limit, each behind a new buffer of the driver's kind at the group's centre. The net then drives one
# buffer for each group.
proc split_clock_fanout {limit prefix} {
    set block [ord::get_db_block]
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > $limit && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend over [list $net $driver $loads]
        }
    }
    set added 0
    foreach entry $over {
        lassign $entry net driver loads
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        if {$groups > $limit} {
            error "clock net [$net getName] has [llength $loads] loads, more than two levels of $limit can split"
        }
        set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[iterm_centre $iterm]}]]
        set size [expr {int(ceil([llength $ordered] / double($groups)))}]
        for {set first 0} {$first < [llength $ordered]} {incr first $size} {
            set group [lrange $ordered $first [expr {$first + $size - 1}]]
            set name ${prefix}_$added
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            incr added
        }
        puts "[$net getName]: [llength $loads] loads split over $groups buffers"
    }
    return $added
}
