source flow/common/platform.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set view $::env(VIEW)
set report $::env(REPORT)
file mkdir [file dirname $report]

# Clock-tree paths of one pin in a Liberty file, as a dict of min_rise, min_fall, max_rise and max_fall. Only
# scalar positive-unate groups are read, since those are all that the views hold, and anything else stops the
# check rather than being skipped.
proc clock_tree_paths {file pin_name} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set paths [dict create]
    set pin ""
    set kind ""
    set sense ""
    set edge ""
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set kind ""
            set sense ""
        } elseif {[regexp {timing_sense\s*:\s*(\w+)} $line -> value]} {
            set sense $value
        } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> value]} {
            set kind $value
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> value]} {
            set edge [string range $value 5 end]
        } elseif {$kind ne "" && $pin eq $pin_name && [regexp {values\s*\((.*)\)} $line -> values]} {
            if {$sense ne "positive_unate" || ![regexp {^\s*"\s*([-0-9.eE+]+)\s*"\s*$} $values -> value]} {
                error "$file: pin $pin_name has a $sense ${kind}_clock_tree_path that is not one scalar: $values"
            }
            dict set paths ${kind}_$edge $value
        }
    }
    foreach key {min_rise min_fall max_rise max_fall} {
        if {![dict exists $paths $key]} {
            error "$file: pin $pin_name has no $key clock-tree path"
        }
    }
    return $paths
}

# the design as its views were written: one corner, no driving cell on the clocks and no derate, since the
# level above adds both once
if {$level eq "hash_slice"} {
    read_kit_timing RM_IHPSG13_1P_512x64_c2_bm_bist [list $corner]
    set blocks {}
} elseif {$level eq "fail_merger"} {
    read_kit_timing RM_IHPSG13_2P_512x32_c2_bm_bist [list $corner]
    read_liberty -corner $corner $::env(SLICE_VIEW)
    set blocks [dict create hash_slice [clock_tree_paths $::env(SLICE_VIEW) clk]]
} else {
    error "unknown level $level"
}
read_db $::env(DATABASE)
apply_kit_rules
read_spef $::env(SPEF)

create_clock -name clk -period 8.695 [get_ports clk]
if {$level eq "fail_merger"} {
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]
}
set_propagated_clock [all_clocks]

# latency of each clock to its register and macro clock pins, with a hardened block's own tree added at its pin
set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
set lines {}
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edges [dict create rise 0.0 fall [expr {[get_property $clock period] / 2.0}]]
    set counts [dict create registers 0 blocks 0]
    set latest [dict create]
    foreach pin $sinks {
        if {$name ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        set internal {}
        if {[dict exists $blocks $ref]} {
            set internal [dict get $blocks $ref]
        }
        dict incr counts [expr {$internal eq "" ? "registers" : "blocks"}]
        foreach kind {min max} {
            foreach edge {rise fall} {
                set own [expr {$internal eq "" ? 0.0 : [dict get $internal ${kind}_$edge]}]
                set value [expr {[get_property $pin arrival_${kind}_$edge] - [dict get $edges $edge] + $own}]
                set key ${kind}_$edge
                if {![dict exists $latest $key]
                    || ($kind eq "min" && $value < [dict get $latest $key])
                    || ($kind eq "max" && $value > [dict get $latest $key])} {
                    dict set latest $key $value
                }
            }
        }
    }
    if {[dict get $counts registers] + [dict get $counts blocks] == 0} {
        error "clock $name reaches no register clock pin"
    }
    if {$level eq "fail_merger" && $name eq "clk" && [dict get $counts blocks] != 4} {
        error "clock clk reaches [dict get $counts blocks] hash_slice clock pins, not 4"
    }

    set liberty [clock_tree_paths $view [get_name [get_property $clock sources]]]
    foreach key {min_rise min_fall max_rise max_fall} {
        set difference [expr {[dict get $liberty $key] - [dict get $latest $key]}]
        set verdict [expr {abs($difference) <= 0.005 ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend lines [format "%-5s %-4s %-8s liberty %8.4f  sta %8.4f  difference %8.4f ns  %s" $corner $name \
            $key [dict get $liberty $key] [dict get $latest $key] $difference $verdict]
    }
    foreach kind {rise fall} {
        if {[dict get $liberty max_$kind] < [dict get $liberty min_$kind]} {
            incr failures
            lappend lines [format "%-5s %-4s max_%s below min_%s in the view  FAIL" $corner $name $kind $kind]
        }
    }
    lappend lines [format "%-5s %-4s sinks: %d register and macro pins, %d hardened blocks" $corner $name \
        [dict get $counts registers] [dict get $counts blocks]]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
    error "$view: $failures clock-tree path figures are out of order or over 5 ps from the clock latencies"
}
