#!/usr/bin/env tclsh

set usage "usage: sdc_readback.tcl -level hash_slice|fail_merger -mode MODE -corner slow|fast -netlist FILE\
    -parasitics FILE ?-slice-lib FILE? -project-sdc FILE -standalone-sdc FILE -work DIR"

# options
set options [dict create -slice-lib {}]
foreach {key value} $argv {
    if {$key ni {-level -mode -corner -netlist -parasitics -slice-lib -project-sdc -standalone-sdc -work}
        || $value eq ""} {
        puts stderr $usage
        exit 2
    }
    dict set options $key $value
}
foreach key {-level -mode -corner -netlist -parasitics -project-sdc -standalone-sdc -work} {
    if {![dict exists $options $key]} {
        puts stderr $usage
        exit 2
    }
}
set work [dict get $options -work]
file mkdir $work
set name "[dict get $options -level] [dict get $options -mode] [dict get $options -corner]"
set stem $work/[dict get $options -mode]_[dict get $options -corner]
set report $stem.rpt
file delete $report

# agreement needed on every figure, in ns
set tolerance 0.001

proc finish {verdict detail {lines {}}} {
    global name report
    set line [format "%-4s %-22s %s" $verdict $name $detail]
    set channel [open $report w]
    puts $channel [join [concat [list $line] $lines] \n]
    close $channel
    puts $line
    exit [expr {$verdict ne "PASS"}]
}

# one sta session for each sdc, each writing its figures
set ::env(SDC_LEVEL) [dict get $options -level]
set ::env(SDC_CORNER) [dict get $options -corner]
set ::env(SDC_NETLIST) [dict get $options -netlist]
set ::env(SDC_PARASITICS) [dict get $options -parasitics]
set ::env(SDC_SLICE_LIB) [dict get $options -slice-lib]
set results {}
foreach session {project standalone} {
    set sdc [dict get $options -$session-sdc]
    set label [expr {$session eq "project" ? "project" : "stand-alone"}]
    set figures ${stem}_$session.txt
    set log ${stem}_$session.log
    file delete $figures
    set ::env(SDC_INPUT) $sdc
    set ::env(SDC_FIGURES) $figures
    if {[catch {exec sta -no_init -no_splash -exit scripts/sdc_timing.tcl >& $log}]} {
        set channel [open $log]
        set errors [regexp -all -inline -line {^Error.*$} [read $channel]]
        close $channel
        finish FAIL "the $label session failed on $sdc: [lindex [concat $errors {{no error line, see the log}}] 0]"
    }
    if {![file exists $figures]} {
        finish FAIL "the $label session wrote no figures"
    }
    set channel [open $figures]
    set values {}
    foreach line [split [string trim [read $channel]] \n] {
        switch -regexp -matchvar match -- $line {
            {^(setup_wns|hold_wns) (\S+)$} {
                dict set values [lindex $match 1] [lindex $match 2]
            }
            {^(setup_endpoints|hold_endpoints) (\d+)$} {
                dict set values [lindex $match 1] [lindex $match 2]
            }
            {^port (\S+) (\S+) (\S+)$} {
                dict set values port [lindex $match 1] [lrange $match 2 3]
            }
            default {
                close $channel
                finish FAIL "unparsed line in $figures: $line"
            }
        }
    }
    close $channel
    foreach key {setup_wns hold_wns setup_endpoints hold_endpoints port} {
        if {![dict exists $values $key]} {
            finish FAIL "$figures gives no $key"
        }
    }
    dict set results $session $values
}

# figures compared
proc differ {first second} {
    if {$first eq "inf" || $second eq "inf"} {
        return [expr {$first eq $second ? 0.0 : "inf"}]
    }
    return [expr {abs($first - $second)}]
}

set project [dict get $results project]
set standalone [dict get $results standalone]
set faults {}
foreach key {setup_wns hold_wns} {
    if {[differ [dict get $project $key] [dict get $standalone $key]] > $tolerance} {
        lappend faults "$key [dict get $project $key] against [dict get $standalone $key] ns"
    }
}
foreach key {setup_endpoints hold_endpoints} {
    if {[dict get $project $key] != [dict get $standalone $key]} {
        lappend faults "$key [dict get $project $key] against [dict get $standalone $key]"
    }
}

# A port delay that moved shows in that port's slack even where it is not the worst path.
set ports [dict get $project port]
if {[lsort [dict keys $ports]] ne [lsort [dict keys [dict get $standalone port]]]} {
    lappend faults "the sessions list different ports"
}
set widest 0.0
dict for {port slacks} $ports {
    if {![dict exists $standalone port $port]} continue
    foreach side {setup hold} given $slacks written [dict get $standalone port $port] {
        set gap [differ $given $written]
        if {$gap > $tolerance} {
            lappend faults "port $port $side slack $given against $written ns"
        }
        if {$gap ne "inf" && $gap > $widest} {
            set widest $gap
        }
    }
}

set detail [format "setup wns %s ns (stand-alone %s)  hold wns %s ns (stand-alone %s)  endpoints %d (%d)  %d ports at most %.1f ps apart" \
    [dict get $project setup_wns] [dict get $standalone setup_wns] [dict get $project hold_wns] [dict get $standalone hold_wns] \
    [dict get $project setup_endpoints] [dict get $standalone setup_endpoints] [dict size $ports] [expr {$widest * 1000}]]
if {[llength $faults]} {
    finish FAIL "$detail  mismatches [llength $faults]" $faults
}
finish PASS $detail
