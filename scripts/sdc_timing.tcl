source scripts/sdc_design.tcl

set sdc [readable $::env(SDC_INPUT)]
set figures $::env(SDC_FIGURES)
file delete $figures

# A warning while reading, such as a name that matches nothing, drops a constraint, so it fails the session.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    error "reading $sdc: $message"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
if {[llength $warnings]} {
    error "reading $sdc: [lindex $warnings 0] ([llength $warnings] in all)"
}

# The parasitics are read again, because a load set after them is timed wrongly until then.
read_spef $parasitics

# slack in ns, infinite where nothing is timed
proc slack {object side} {
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return inf
    }
    return [format %.4f $value]
}

set lines {}
foreach side {max min} name {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($worst) > 1e6} {
        lappend lines "${name}_wns inf"
    } else {
        lappend lines [format "%s_wns %.4f" $name $worst]
    }
}

# endpoints with a timed path, and the slack at every port
set endpoints [sta::endpoints]
foreach side {max min} name {setup hold} {
    set timed 0
    foreach pin $endpoints {
        if {[slack $pin $side] ne "inf"} {
            incr timed
        }
    }
    lappend lines "${name}_endpoints $timed"
}
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    lappend lines "port $name [slack $port max] [slack $port min]"
}

set channel [open $figures w]
puts $channel [join $lines \n]
close $channel
