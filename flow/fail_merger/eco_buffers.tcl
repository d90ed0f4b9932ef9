# Buffers for nets whose extracted wires break a limit after repair
#
# repair_design judges each net by its own placement estimate, so a net that
# routing took round a macro keeps the slew and load of its extracted wires:
# after repair on the first pass's routed top, the outer drain macro's bist
# enables and write data still read up to 1.08 ns of slew against 0.595 ns.
# Each signal net that still breaks a limit on the extracted wires gets a
# buffer that takes over all its loads: beside the driver where the driver's
# load is over, and at the loads' centre where a load's slew is. A buffer
# beside the driver left one data input of the outer drain macro at 0.658 ns,
# since the wire past it stayed long.
proc buffer_violating_nets {master_name prefix macro_pattern macro_scene macro_limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for the pin $name in the electrical report"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set at_loads [expr {[$iterm isInputSignal] ? 1 : 0}]
        if {[dict exists $nets [$net getName]]} {
            set at_loads [expr {$at_loads && [lindex [dict get $nets [$net getName]] 1]}]
        }
        dict set nets [$net getName] [list $net $at_loads]
    }

    # Macro inputs near their limit count too. Rerouting after each round's
    # buffers moved other write-data nets of the outer drain macro over it:
    # two rounds on run 11's routed top left A_DIN[6] and A_DIN[5], then
    # A_DIN[24], at 0.60 to 0.61 ns against 0.595 ns.
    foreach inst [$block getInsts] {
        if {![string match $macro_pattern [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            sta::redirect_string_begin
            report_slews -scenes $macro_scene $pin
            set text [sta::redirect_string_end]
            if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} continue
            if {max($rise, $fall) > $macro_limit} {
                dict set nets [$net getName] [list $net 1]
            }
        }
    }
    set added 0
    dict for {name entry} $nets {
        lassign $entry net at_loads
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        # a port drives the net, or nothing does: left to the report
        if {$driver eq "" || [llength [$net getBTerms]] || ![llength $loads]} continue
        set buffer [odb::dbInst_create $block $master ${prefix}_$added]
        set out [odb::dbNet_create $block ${prefix}_${added}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        if {$at_loads} {
            set x [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [iterm_centre $iterm] 0}]] / double([llength $loads]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [iterm_centre $iterm] 1}]] / double([llength $loads]))}]
            $buffer setLocation $x $y
        } else {
            $buffer setLocation {*}[[$driver getInst] getLocation]
        }
        $buffer setPlacementStatus PLACED
        puts "$name: [llength $loads] loads behind [$buffer getName] [expr {$at_loads ? "at the loads" : "beside the driver"}]"
        incr added
    }
    return $added
}

# Clock pins over a slew limit at one corner
#
# The tree builder hung the apb reset synchronizer's register, placed between
# the drain macros, on a branch net 340 um away, and its clock pin read 158 ps
# of slew at the typical corner against the 150 ps that sign-off allows. Each
# register clock pin over the limit gets a buffer of its own beside it, fed
# from its clock net.
proc slow_clock_pins {scene limit} {
    set slow {}
    foreach pin [all_registers -clock_pins] {
        sta::redirect_string_begin
        report_slews -scenes $scene $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "no slew reported for [get_full_name $pin]: $text"
        }
        if {max($rise, $fall) > $limit} {
            lappend slow [list [sta::sta_to_db_pin $pin] [expr {max($rise, $fall)}]]
        }
    }
    return $slow
}

proc buffer_slow_clock_pins {scene limit master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach entry [slow_clock_pins $scene $limit] {
        set iterm [lindex $entry 0]
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master ${prefix}_$added]
        set out [odb::dbNet_create $block ${prefix}_${added}_net]
        $out setSigType CLOCK
        $iterm disconnect
        $iterm connect $out
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "[[$iterm getInst] getName]: clock pin behind [$buffer getName] on [$net getName]"
        incr added
    }
    return $added
}
