set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/hash_slice/6_final.odb"}]
set report_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/hash_slice"}]
set map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "$report_dir/spare_cells.csv"}]
if {![file readable $input]} {
    error "missing input: $input"
}
file mkdir $report_dir [file dirname $map]
read_db $input
set block [ord::get_db_block]
set window 150.0
set lines {}
set failed 0

proc verdict {item ok detail} {
    global lines failed
    lappend lines [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failed
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# an input is tied off when a tie cell or a supply drives its net
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# a metal-only change names the spare cells it used in its own map, whose last column says what each does now
set used [dict create]
if {[info exists ::env(USED_MAP)]} {
    set channel [open $::env(USED_MAP)]
    gets $channel header
    if {[lindex [split $header ,] end] ne "used_by"} {
        error "$::env(USED_MAP) has no used_by column"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields end] ne ""} {
            dict set used [lindex $fields 0] [lindex $fields end]
        }
    }
    close $channel
}

# spares are recognised by the instance name prefix spare_. a spare with a clock pin counts as a flop, and it
# must have no scan pins. a used spare is counted apart, and an untied input of any other one fails.
set gates {}
set flops {}
set untied {}
set scanned {}
set consumed {}
set mapped_tied {}
set channel [open $map w]
puts $channel "instance,master,x,y"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            lappend pins [$mterm getName]
        if {![tied $iterm] && ![dict exists $used [$inst getName]]} {
            lappend untied [$inst getName]/[$mterm getName]
        }
    }
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] [microns [expr {$x + [$master getWidth] / 2}]] \
        [microns [expr {$y + [$master getHeight] / 2}]]]
    if {[dict exists $used [$inst getName]]} {
        lappend consumed $entry
    } elseif {"CLK" in $pins} {
        lappend flops $entry
        if {"SCD" in $pins || "SCE" in $pins} {
            lappend scanned [$inst getName]
        }
    } else {
        lappend gates $entry
    }
    puts $channel [format "%s,%s,%.3f,%.3f" [$inst getName] [$master getName] [microns $x] [microns $y]]
}
close $channel
verdict spares [expr {[llength $gates] && [llength $flops]}] \
    "[llength $gates] spare gates and [llength $flops] spare flops, map in $map"
verdict tied [expr {![llength $untied]}] "[llength $untied] spare inputs not tied off\
    [join [lrange $untied 0 9] { }]"
verdict unscanned [expr {![llength $scanned]}] "[llength $scanned] spare flops with scan pins\
    [join [lrange $scanned 0 9] { }]"

# windows of at most 150 um over the rows' extent, spread evenly so that no sliver is left at an edge
set boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lmap box $boxes {lmap value $box {microns $value}}]
set left [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set right [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set top [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
set window_columns [expr {int(ceil(($right - $left) / $window))}]
set window_rows [expr {int(ceil(($top - $bottom) / $window))}]
set step_x [expr {($right - $left) / $window_columns}]
set step_y [expr {($top - $bottom) / $window_rows}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc inside {entry box} {
    lassign $entry name x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set covered 0
set used_windows {}
set empty 0
set served 0
set missing {}
for {set i 0} {$i < $window_columns} {incr i} {
    for {set j 0} {$j < $window_rows} {incr j} {
        set box [list [expr {$left + $i * $step_x}] [expr {$bottom + $j * $step_y}] \
            [expr {$left + ($i + 1) * $step_x}] [expr {$bottom + ($j + 1) * $step_y}]]
        set under [tcl::mathop::+ 0.0 {*}[lmap macro $macros {overlap $box $macro}]]
        if {$under >= 0.999 * $step_x * $step_y} {
            incr covered
            continue
        }
        if {[tcl::mathop::+ 0.0 {*}[lmap row $rows {overlap $box $row}]] == 0.0} {
            incr empty
            continue
        }
        set has_gate [llength [lmap entry $gates {expr {[inside $entry $box] ? 1 : [continue]}}]]
        set has_flop [llength [lmap entry $flops {expr {[inside $entry $box] ? 1 : [continue]}}]]
        set taken [lmap entry $consumed {expr {[inside $entry $box] ? [lindex $entry 0] : [continue]}}]
        if {[llength $taken]} {
            lappend used_windows [format "(%.0f, %.0f): %s" [lindex $box 0] [lindex $box 1] [join [lsort $taken] " "]]
        } elseif {$has_gate && $has_flop} {
            incr served
        } else {
            lappend missing [format "(%.0f, %.0f)" [lindex $box 0] [lindex $box 1]]
        }
    }
}
verdict windows [expr {![llength $missing]}] [format \
    "%d of %d windows of %.1f x %.1f um hold an unused group, %d used by the change, %d covered by macros,\
    %d without rows, %d lack one" $served [expr {$window_columns * $window_rows}] $step_x $step_y \
    [llength $used_windows] $covered $empty [llength $missing]]
foreach corner [lrange $missing 0 19] {
    lappend lines "     no group in the window at $corner um"
}
if {[dict size $used]} {
    set unknown [lmap name [dict keys $used] {expr {[lsearch -index 0 $consumed $name] < 0 ? $name : [continue]}}]
    verdict used [expr {![llength $unknown]}] "[llength $consumed] spare cells used by the change, in\
        [llength $used_windows] windows that keep no whole group, [llength $unknown] mapped cells missing"
    foreach window $used_windows {
        lappend lines "     used at $window"
    }
}

puts [join $lines \n]
set channel [open $report_dir/spare_cells.rpt w]
puts $channel [join $lines \n]
close $channel
if {$failed} {
    error "spare-cell targets missed in $input"
}
