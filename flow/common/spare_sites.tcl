# Spare groups held at legal sites inside their own windows.
#
# insert_spare_groups puts each group side by side in the row nearest its
# window's centre and leaves it to the detailed placer. Where a window holds a
# single row, as beside the top's inner fifo macros, whose read registers are
# placed into that same row, the placer pushed part of a group into the next
# row, which belongs to the next window: one window then held only gates and
# the other only flops. Here every member is put on a legal site of the
# group's own row, clear of fixed cells and of the other groups, and made FIRM
# before the rest is legalized, so the placer moves the other cells around it.
# A group that finds no free span of its width inside its window and row stops
# the stage.

proc spare_group_of {inst} {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        error "not a spare cell: [$inst getName]"
    }
    return $group
}

proc hold_spare_groups {spares window} {
    set block [ord::get_db_block]

    # the windows as insert_spare_groups and the spare-cell check count them
    set rows [$block getRows]
    set left [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set right [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
    set top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
    set size [ord::microns_to_dbu $window]
    set step_x [expr {double($right - $left) / int(ceil(double($right - $left) / $size))}]
    set step_y [expr {double($top - $bottom) / int(ceil(double($top - $bottom) / $size))}]

    # members of each group, in the order they were created
    set groups [dict create]
    foreach inst $spares {
        dict lappend groups [spare_group_of $inst] $inst
    }

    # spans already taken in each row: fixed cells, hard placement blockages and the groups held so far
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
                dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }

    set held 0
    dict for {group members} $groups {
        # the window of the group's first placement
        lassign [[lindex $members 0] getLocation] x y
        set site [[[lindex $rows 0] getSite] getWidth]
        set width [tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]]
        set width [expr {int(ceil(double($width) / $site)) * $site}]
        set height [[[lindex $members 0] getMaster] getHeight]
        set column [expr {int(floor(($x + $width / 2.0 - $left) / $step_x))}]
        set line [expr {int(floor(($y + $height / 2.0 - $bottom) / $step_y))}]
        set window_x0 [expr {int(ceil($left + $column * $step_x))}]
        set window_x1 [expr {int(floor($left + ($column + 1) * $step_x))}]
        set window_y0 [expr {$bottom + $line * $step_y}]
        set window_y1 [expr {$bottom + ($line + 1) * $step_y}]

        # rows of the window, the first placement's row first, then by distance from it
        set candidates {}
        foreach row $rows {
            set box [$row getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {$centre < $window_y0 || $centre >= $window_y1} continue
            if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1} continue
            lappend candidates [list [expr {abs([$box yMin] - $y)}] $row]
        }

        # the free span of the group's width nearest the first placement, on the row's sites
        set found {}
        foreach candidate [lsort -real -index 0 $candidates] {
            set row [lindex $candidate 1]
            set row_box [$row getBBox]
            set origin [$row_box xMin]
            set low [expr {max($origin, $window_x0)}]
            set high [expr {min([$row_box xMax], $window_x1)}]
            set spans [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
            set start [expr {$origin + int(round(($x - $origin) / double($site))) * $site}]
            for {set step 0} {$step * $site <= $high - $low + abs($start - $low)} {incr step} {
                foreach position [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$position < $low || $position + $width > $high} continue
                    set clear 1
                    foreach span $spans {
                        lassign $span x0 x1
                        if {$position < $x1 && $x0 < $position + $width} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set found $position
                        break
                    }
                }
                if {$found ne {}} break
            }
            if {$found ne {}} break
        }
        if {$found eq {}} {
            error "spare group $group: no free span of [ord::dbu_to_microns $width] um in a row of its window"
        }

        set position $found
        foreach inst $members {
            $inst setOrient [$row getOrient]
            $inst setLocation $position [$row_box yMin]
            $inst setPlacementStatus FIRM
            set position [expr {$position + [[$inst getMaster] getWidth]}]
        }
        dict lappend taken [$row_box yMin] [list $found [expr {$found + $width}]]
        incr held
    }
    puts "spare groups held at legal sites inside their windows: $held"
}
