source scripts/sdc_design.tcl

set mode $::env(SDC_MODE)
set input [readable $::env(SDC_INPUT)]
set output $::env(SDC_OUTPUT)
set project_dir [file normalize [file dirname $input]]

# commands that set a constraint
set constraint_commands {}
foreach command {
    create_clock create_generated_clock delete_clock delete_generated_clock group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
    set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay
    set_max_dynamic_power set_max_fanout set_max_leakage_power set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
    set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
    set_units current_design unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
    unset_data_check unset_disable_timing unset_input_delay unset_output_delay unset_path_exceptions
    unset_propagated_clock unset_timing_derate unset_clock_groups set_assigned_delay set_assigned_check
    set_assigned_transition
} {
    if {[info commands ::$command] ne ""} {
        lappend constraint_commands $command
    }
}

# commands that only compute or look up, and the sign-off procedures
set quiet_commands {
    set unset if foreach for while expr incr list lappend lindex llength lrange lsort concat join split string
    format regexp puts source file info dict array min max
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers at_mean_arrival mean_clock_arrival
}

# the project's constraints, recorded as they run
# The sdc is sourced rather than read with read_sdc, so that each command keeps its file and line.
set recorded {}
set problems {}
set nesting 0

# the frame of the command that a trace callback was called for
proc traced_frame {callback} {
    for {set level [expr {[info frame] - 1}]} {$level > 1} {incr level -1} {
        if {[string match "$callback *" [dict get [info frame $level] cmd]]} {
            return [expr {$level - 1}]
        }
    }
    error "no frame calls $callback"
}

# file and line of the nearest sourced command at or below a frame
proc call_site {level} {
    for {} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
            return [list [file normalize [dict get $frame file]] [dict get $frame line]]
        }
    }
    return {}
}

proc enter_constraint {command operation} {
    global nesting recorded problems project_dir
    incr nesting
    if {$nesting > 1} return
    lassign [call_site [traced_frame enter_constraint]] file line
    if {$file eq "" || [file dirname $file] ne $project_dir} {
        lappend problems "[lindex $command 0] is set outside the project's constraints ($file:$line)"
        return
    }
    lappend recorded [list $file $line $command]
}

proc leave_constraint {command code result operation} {
    incr ::nesting -1
}

proc check_step {command operation} {
    global constraint_commands quiet_commands problems project_dir
    if {[info level] != 1} return
    set frame [info frame [traced_frame check_step]]
    if {[dict exists $frame file] && [file dirname [file normalize [dict get $frame file]]] ne $project_dir} return
    # ensembles such as info and file run their own ::tcl:: subcommands as steps too
    set name [lindex $command 0]
    if {[string match ::tcl::* $name]} return
    set name [namespace tail $name]
    if {$name ni $constraint_commands && $name ni $quiet_commands} {
        set where [expr {[dict exists $frame file] ? "[dict get $frame file]:[dict get $frame line]" : "an expression"}]
        lappend problems "$name in $where has no stand-alone form"
    }
}

foreach command $constraint_commands {
    trace add execution $command enter enter_constraint
    trace add execution $command leave leave_constraint
}
trace add execution source enterstep check_step
source $input
trace remove execution source enterstep check_step
foreach command $constraint_commands {
    trace remove execution $command enter enter_constraint
    trace remove execution $command leave leave_constraint
}

# The parasitics are read again, because a load set after them is timed wrongly until then.
read_spef $parasitics

# arrivals at the reference pins
sta::worst_slack_cmd max

# the session's units, which the numbers below are in, are held as single-precision floats
if {abs([sta::unit_scale time] / 1e-9 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-12 - 1) > 1e-6} {
    lappend problems "the libraries' units are not ns and pF"
}

# object lists back to queries
proc simple {names} {
    foreach name $names {
        if {[regexp {[\s{}\\]} $name]} {
            error "$name can't be written in braces"
        }
    }
    if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    return "{[join $names]}"
}

proc same_set {first second} {
    return [expr {[lsort $first] eq [lsort $second]}]
}

proc port_query {ports} {
    set names [lmap port $ports {get_full_name $port}]
    if {[llength $names] > 1 && [same_set $names [lmap port [all_inputs] {get_full_name $port}]]} {
        return {[all_inputs]}
    }
    if {[llength $names] > 1 && [same_set $names [lmap port [all_outputs] {get_full_name $port}]]} {
        return {[all_outputs]}
    }

    # whole buses by their base name
    set bits {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
            dict incr bits $base
        }
    }
    set words {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> base]
            && [dict get $bits $base] == [llength [get_ports -quiet "$base\[*\]"]]} {
            if {"$base\[*\]" ni $words} {
                lappend words "$base\[*\]"
            }
        } else {
            lappend words $name
        }
    }
    return "\[get_ports [simple $words]\]"
}

proc object_query {objects} {
    set types [lsort -unique [lmap object $objects {
        expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] ? $type : ""}
    }]]
    if {[llength $types] != 1} {
        error "a mixed list of objects: $objects"
    }
    switch [lindex $types 0] {
        Port {
            return [port_query $objects]
        }
        Clock {
            set names [lmap clock $objects {get_name $clock}]
            if {[llength $names] > 1 && [same_set $names [lmap clock [all_clocks] {get_name $clock}]]} {
                return {[all_clocks]}
            }
            return "\[get_clocks [simple $names]\]"
        }
        Pin {
            return "\[get_pins [simple [lmap pin $objects {get_full_name $pin}]]\]"
        }
        Instance {
            return "\[get_cells [simple [lmap cell $objects {get_full_name $cell}]]\]"
        }
        Net {
            return "\[get_nets [simple [lmap net $objects {get_full_name $net}]]\]"
        }
        LibertyCell {
            return "\[get_lib_cells [simple [lmap cell $objects {get_full_name $cell}]]\]"
        }
        default {
            error "no query for objects of type [lindex $types 0]"
        }
    }
}

proc is_objects {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return 0
    }
    foreach element $word {
        if {![regexp {^_[0-9a-f]+_p_\w+$} $element]} {
            return 0
        }
    }
    return 1
}

proc render_word {word} {
    if {[is_objects $word]} {
        return [object_query $word]
    }
    if {[string is double -strict $word] && [regexp {\.\d{7,}} $word]} {
        return [number $word]
    }
    if {[regexp {^[-A-Za-z0-9_.:/*]+$} $word]} {
        return $word
    }
    return [list $word]
}

proc number {value} {
    set text [format %.4f $value]
    regsub {(\.\d*?[1-9])0+$|\.0+$} $text {\1} text
    if {![string match *.* $text]} {
        append text .0
    }
    return $text
}

# Clock arrival of one edge at a pin, early (min) or late (max), as {edge offset} with the offset from the ideal
# edge in ns. This is the arrival that OpenSTA adds to a port delay given with -reference_pin.
proc reference_arrival {pin clock transition side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
        if {$name ne $clock} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set offset [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        lappend found [list $edge $offset]
    }
    $paths finish
    if {[llength $found] != 1} {
        error "[get_full_name $pin] has [llength $found] $side arrivals of $clock, not one"
    }
    return [lindex $found 0]
}

# A port delay with -reference_pin becomes one delay for each of -min and -max: the budget plus the reference
# arrival on an input, minus it on an output, since the outside register's clock arrives that much later too.
set references {}

proc port_delay {words} {
    global references
    set command [lindex $words 0]
    set clock ""
    set reference ""
    set flags {}
    set positional {}
    for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [lindex $words [incr index]]
            }
            -reference_pin {
                set reference [lindex $words [incr index]]
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend flags $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {$reference eq ""} {
        return [list [join [lmap word $words {render_word $word}]]]
    }
    if {[llength $positional] != 2 || $clock eq ""} {
        error "unparsed port delay: $words"
    }
    if {[is_objects $clock]} {
        set clock [get_name $clock]
    }
    foreach flag {-network_latency_included -source_latency_included -level_sensitive} {
        if {$flag in $flags} {
            error "$flag with -reference_pin has no stand-alone form: $words"
        }
    }
    lassign $positional budget objects
    set transition [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
        if {"-$side" in $flags} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    set kept {}
    foreach flag $flags {
        if {$flag ni {-min -max -clock_fall}} {
            lappend kept $flag
        }
    }
    set lines {}
    foreach side $sides {
        lassign [reference_arrival $reference $clock $transition $side] edge offset
        dict set references [list $clock [get_full_name $reference] $edge] $side $offset
        set delay [expr {$command eq "set_input_delay" ? $budget + $offset : $budget - $offset}]
        set options [list -clock $clock]
        if {$edge eq "fall"} {
            lappend options -clock_fall
        }
        lappend lines [join [list $command {*}$options {*}$kept -$side [number $delay] [render_word $objects]]]
    }
    return $lines
}

# comment lines of each project file by line number, and the paragraph that each line belongs to
proc file_lines {file} {
    global sources
    if {![dict exists $sources $file]} {
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        set paragraphs {}
        set paragraph 0
        foreach line $lines {
            if {[string trim $line] eq ""} {
                incr paragraph
            }
            lappend paragraphs $paragraph
        }
        dict set sources $file [list $lines $paragraphs]
    }
    return [dict get $sources $file]
}
set sources {}

# The constraints follow in the order that they ran, each with the comments above it in its own paragraph. A
# paragraph that a sourced file interrupts goes on without its comments again.
set body {}
set last_paragraph {}
set emitted {}
foreach entry $recorded {
    lassign $entry file line words
    lassign [file_lines $file] lines paragraphs
    set paragraph [list $file [lindex $paragraphs [expr {$line - 1}]]]
    if {$paragraph ne $last_paragraph} {
        lappend body ""
    }
    if {[dict exists $emitted $paragraph]} {
        set first [dict get $emitted $paragraph]
    } else {
        set first [lsearch -exact $paragraphs [lindex $paragraph 1]]
    }
    for {set index $first} {$index < $line - 1} {incr index} {
        set text [string trim [lindex $lines $index]]
        if {[string match #* $text]} {
            lappend body $text
        }
    }
    if {[catch {
        if {[lindex $words 0] in {set_input_delay set_output_delay}} {
            lappend body {*}[port_delay $words]
        } else {
            lappend body [join [lmap word $words {render_word $word}]]
        }
    } message]} {
        lappend problems "[file tail $file]:$line: $message"
    }
    dict set emitted $paragraph $line
    set last_paragraph $paragraph
}

if {[llength $problems]} {
    error "no stand-alone constraints for $input:\n[join $problems \n]"
}

# header
set header [list \
    "# generated by scripts/standalone_sdc.tcl from $input for mode $mode at the $corner corner" \
    "# on $netlist with $parasitics" \
    "# Port delays count from the ideal clock edge. Each is the project's budget moved by the propagated clock" \
    "# arrival at the register that the project's constraints measure from, added on inputs and subtracted on" \
    "# outputs, early for -min and late for -max. They hold for this layout only."]
foreach key [lsort [dict keys $references]] {
    lassign $key clock pin edge
    set arrivals [dict get $references $key]
    set times {}
    foreach side {min max} word {early late} {
        if {[dict exists $arrivals $side]} {
            lappend times "[number [dict get $arrivals $side]] ns $word"
        }
    }
    set direction [expr {$edge eq "rise" ? "rising" : "falling"}]
    lappend header "# the $direction edge of $clock arrives at $pin [join $times { and }]"
}
lappend header "" "set_units -time ns -capacitance pF"

file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel [join [concat $header $body] \n]
close $channel
file rename -force $output.new $output
puts "wrote $output: [llength $recorded] constraints, [dict size $references] reference clock edges"
