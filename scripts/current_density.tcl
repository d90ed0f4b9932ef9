set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/hash_slice/6_final.odb"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "build/signoff/hash_slice/ir"}]
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$::env(PLATFORM_DIR)/lef/sg13g2_tech.lef"}]
set report_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/hash_slice"}]
set files [lsort [glob -nocomplain -directory $ir_dir *.current.csv]]
foreach path [list $input $tech_lef] {
    if {![file readable $path]} {
        error "missing input: $path"
    }
}
if {![llength $files]} {
    error "missing input: no *.current.csv in $ir_dir"
}
file mkdir $report_dir

# The currents are those of the workload's power, and the target holds at 1.25 times that power.
set power_scale 1.25
set allowed 0.70

# DC limits: mA per um of width on metal, mA per cut on the cut layers
set limits {}
set layer ""
set channel [open $tech_lef]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s} $line]} {
        if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            error "$tech_lef: cannot read \"[string trim $line]\""
        }
        dict set limits $layer $value
    }
}
close $channel

read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supply shapes in buckets of 50 um, wires and vias apart
set bucket [expr {50 * $dbu}]
proc bucket_keys {x0 y0 x1 y1} {
    global bucket
    set keys {}
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

proc cut_count {via cut_layer} {
    set count 0
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $cut_layer} {
            incr count
        }
    }
    return $count
}

proc index_net {net} {
    global wires vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set bottom [[$via getBottomLayer] getRoutingLevel]
                foreach other [$via getBoxes] {
                    if {[[$other getTechLayer] getType] eq "CUT"} {
                        set cut_layer [$other getTechLayer]
                        break
                    }
                }
                foreach key [bucket_keys {*}$rect] {
                    dict lappend vias $key [list {*}$rect $bottom [$cut_layer getName] [cut_count $via $cut_layer]]
                }
            } else {
                set layer [[$box getTechLayer] getName]
                foreach key [bucket_keys {*}$rect] {
                    dict lappend wires $layer,$key $rect
                }
            }
        }
    }
}

set wires {}
set vias {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        index_net $net
    }
}

set instances {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach key [bucket_keys [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict lappend instances $key $inst
    }
}

# The solver joins each cell or macro to the grid by short segments inside its own supply pins. Their metal is
# the cell's own, so they are counted but not judged.
proc in_supply_pin {x y} {
    global instances bucket
    set key [expr {$x / $bucket}],[expr {$y / $bucket}]
    if {![dict exists $instances $key]} {
        return 0
    }
    foreach inst [dict get $instances $key] {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
                return 1
            }
        }
    }
    return 0
}

# width of the widest wire that holds the whole segment, across its direction
proc wire_width {layer x0 y0 x1 y1} {
    global wires bucket
    set key $layer,[expr {$x0 / $bucket}],[expr {$y0 / $bucket}]
    if {![dict exists $wires $key]} {
        return 0
    }
    set width 0
    foreach rect [dict get $wires $key] {
        lassign $rect left bottom right top
        if {min($x0, $x1) < $left || max($x0, $x1) > $right || min($y0, $y1) < $bottom || max($y0, $y1) > $top} continue
        set across [expr {$y0 == $y1 && $x0 != $x1 ? $top - $bottom : ($x0 == $x1 && $y0 != $y1 ? $right - $left
            : min($right - $left, $top - $bottom))}]
        set width [expr {max($width, $across)}]
    }
    return $width
}

# fewest cuts of a via array between the two levels that touches the segment. The solver places a via's two
# nodes on the centre lines of the wires it joins, which can lie apart, so the array is looked for anywhere in the
# box between them.
proc via_cuts {level x0 y0 x1 y1} {
    global vias bucket
    set found {}
    set seen {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        set key [expr {$x / $bucket}],[expr {$y / $bucket}]
        if {$key in $seen || ![dict exists $vias $key]} continue
        lappend seen $key
        foreach entry [dict get $vias $key] {
            lassign $entry left bottom right top bottom_level cut_layer cuts
            if {$bottom_level == $level && max($x0, $x1) >= $left && min($x0, $x1) <= $right
                    && max($y0, $y1) >= $bottom && min($y0, $y1) <= $top} {
                lappend found [list $cuts $cut_layer]
            }
        }
    }
    return [lindex [lsort -integer -index 0 $found] 0]
}

# segments against their limits
set columns {{Node0 Layer} {Node0 X location} {Node0 Y location} {Node1 Layer} {Node1 X location} {Node1 Y location}
    Current}
set worst {}
set over {}
set unmatched {}
set in_pins 0
set segments 0
foreach path $files {
    set channel [open $path]
    set header [split [string trim [gets $channel]] ,]
    set position {}
    foreach column $columns {
        set index [lsearch -exact [lmap name $header {string trim $name}] $column]
        if {$index < 0} {
            error "$path: no column \"$column\" in the header"
        }
        lappend position $index
    }
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        set fields [lmap field [split $line ,] {string trim $field}]
        lassign [lmap index $position {lindex $fields $index}] layer0 x0 y0 layer1 x1 y1 current
        if {[llength $fields] != [llength $header] || ![string is double -strict $x0] || ![string is double -strict $y0]
            || ![string is double -strict $x1] || ![string is double -strict $y1]
            || ![string is double -strict $current] || [$tech findLayer $layer0] eq "NULL"
            || [$tech findLayer $layer1] eq "NULL"} {
            error "$path line $number: cannot read \"$line\""
        }
        incr segments
        set milliamps [expr {abs($current) * 1000.0 * $power_scale}]
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        if {$layer0 eq $layer1} {
            set limit_layer $layer0
            set size [expr {[wire_width $layer0 $x0 $y0 $x1 $y1] / double($dbu)}]
            set unit um
        } else {
            set level [expr {min([[$tech findLayer $layer0] getRoutingLevel], [[$tech findLayer $layer1] getRoutingLevel])}]
            lassign [via_cuts $level $x0 $y0 $x1 $y1] size limit_layer
            set unit cuts
        }
        if {$size eq "" || $size == 0} {
            if {[in_supply_pin $x0 $y0] || [in_supply_pin $x1 $y1]} {
                incr in_pins
            } else {
                lappend unmatched "[file tail $path] line $number"
            }
            continue
        }
        if {![dict exists $limits $limit_layer]} {
            error "$tech_lef gives no DC current limit for $limit_layer"
        }
        set ratio [expr {$milliamps / ([dict get $limits $limit_layer] * $size)}]
        set text [format "%s %.3f mA on %g %s at (%.2f, %.2f), %.1f%% of the limit" $limit_layer $milliamps $size $unit \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {100 * $ratio}]]
        if {![dict exists $worst $limit_layer] || $ratio > [lindex [dict get $worst $limit_layer] 0]} {
            dict set worst $limit_layer [list $ratio $text]
        }
        if {$ratio > $allowed} {
            lappend over $text
        }
    }
    close $channel
}

set lines {}
set failed [expr {[llength $over] || [llength $unmatched] || !$segments}]
lappend lines [format "%-4s current-density %d of %d segments over %.0f%% of the DC limit at %.2f times the power,\
    %d on no supply shape" [expr {$failed ? "FAIL" : "PASS"}] [llength $over] $segments [expr {100 * $allowed}] \
    $power_scale [llength $unmatched]]
lappend lines "     $in_pins segments inside the supply pins of cells and macros, not judged"
foreach layer [lsort [dict keys $worst]] {
    lappend lines "     worst [lindex [dict get $worst $layer] 1]"
}
foreach entry [lrange $over 0 19] {
    lappend lines "     over  $entry"
}
foreach entry [lrange $unmatched 0 9] {
    lappend lines "     no supply shape under the segment at $entry"
}

puts [join $lines \n]
set channel [open $report_dir/current_density.rpt w]
puts $channel [join $lines \n]
close $channel
if {$failed} {
    error "current density target missed or not measured, see $report_dir/current_density.rpt"
}
