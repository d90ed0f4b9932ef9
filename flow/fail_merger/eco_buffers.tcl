# Buffers for nets whose extracted wires break a limit after repair
#
# repair_design judges each net by its own placement estimate, so a net that
# routing took round a macro keeps the slew and load of its extracted wires:
# after repair on the first pass's routed top, the outer drain macro's bist
# enables and write data still read up to 1.08 ns of slew against 0.595 ns.
# Each signal net that still breaks a slew limit at a load, or a capacitance
# limit at its driver, on the extracted wires gets a buffer beside its driver
# that takes over all its loads.
proc buffer_violating_nets {master_name prefix} {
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
        dict set nets [$net getName] $net
    }
    set added 0
    dict for {name net} $nets {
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
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "$name: [llength $loads] loads behind [$buffer getName]"
        incr added
    }
    return $added
}
