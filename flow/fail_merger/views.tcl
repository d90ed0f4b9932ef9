# Hand-off views of the routed top for chip integration: a timing model for one corner a session, since with
# several corners loaded every model gets the slow corner's clock-to-output, which hides hold misses a level up;
# with the slow corner, the LEF abstract and the transistor-level netlist (CDL) too.
source $::env(PROJECT_ROOT)/flow/common/platform.tcl

set corner $::env(CORNER)
set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS)
file mkdir $views

read_kit_timing $fifo_macro [list $corner]
read_liberty -corner $corner $::env(SLICE_VIEWS)/hash_slice_$corner.lib
read_db $::env(DATABASE)
apply_kit_rules

# The flow's parasitics of the corner. An extraction in this session stays in the database, where the timer
# does not read it, and gave views of bare wires (2.35 ns of earliest clock latency against 2.91 ns wired).
set stem [file rootname $::env(DATABASE)]
read_spef [expr {$corner eq "typ" ? "$stem.spef" : "${stem}_$corner.spef"}]

# The model is of the functional mode: test, scan and MBIST inputs held at 0, as the func constraints hold them.
# Clocks are propagated through the built tree; drivers, loads, derates and uncertainty are left to the level
# above, since write_timing_model would fold a driving cell on each clock into every arc.
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set model $views/fail_merger_$corner.lib
write_timing_model -library_name fail_merger_$corner -cell_name fail_merger $model.tmp

# write_timing_model picks each clock's earliest and latest sink by the whole latency, a slice's own clock-tree
# path included at its clk pin, but writes only the network delay to that sink. With a slice as the latest sink,
# max_clock_tree_path lost the slice's tree and came out below min (1.49 against 2.91 ns at the slow corner), so
# the clock-tree paths are rewritten with the whole latencies that report_clock_latency gives.
set latencies [dict create]
foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 6
    set text [sta::redirect_string_end]
    set port [get_name [get_property $clock sources]]
    set pair ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge]} {
            set pair $source_edge$sink_edge
        } elseif {[regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> early late]} {
            set source [list $early $late]
        } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
            dict set latencies $port $pair min [expr {$early - [lindex $source 0]}]
            dict set latencies $port $pair max [expr {$late - [lindex $source 1]}]
        }
    }
}

# A positive-unate group carries rise to rise and fall to fall, a negative-unate group the crossed pairs. Every
# positive-unate value of every clock pin must be rewritten, or no view is written.
set channel [open $model.tmp]
set lines [split [read -nonewline $channel] \n]
close $channel
set pin ""
set kind ""
set rewritten 0
foreach index [lsearch -all -regexp $lines {pin\s*\(|timing\s*\(|timing_sense|timing_type|cell_(rise|fall)\s*\(|values\s*\(}] {
    set line [lindex $lines $index]
    if {[regexp {^\s*(pin|timing)\s*\(} $line]} {
        set kind ""
        set sense ""
    }
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    regexp {timing_sense\s*:\s*(\w+)} $line -> sense
    regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind
    regexp {^\s*cell_(rise|fall)\s*\(} $line -> sink_edge
    if {$kind eq "" || ![dict exists $latencies $pin] || ![regexp {values\s*\(} $line]} continue

    set source_edge [expr {$sense eq "negative_unate" ? ($sink_edge eq "rise" ? "fall" : "rise") : $sink_edge}]
    if {![dict exists $latencies $pin $source_edge$sink_edge $kind]} {
        error "$model: no $source_edge to $sink_edge latency of clock pin $pin"
    }
    set value [format %.6f [dict get $latencies $pin $source_edge$sink_edge $kind]]
    lset lines $index [regsub {values\s*\(.*\)} $line "values(\"$value\")"]
    if {$sense eq "positive_unate"} {
        incr rewritten
    }
}
if {$rewritten != 4 * [dict size $latencies]} {
    error "$model: $rewritten positive-unate clock-tree values rewritten, [expr {4 * [dict size $latencies]}] expected"
}
set channel [open $model w]
puts $channel [join $lines \n]
close $channel
file delete $model.tmp

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fail_merger.lef
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    write_cdl -include_fillers -masters [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
        $kit/sg13g2_sram/cdl/$fifo_macro.cdl $::env(SLICE_CDL)] $views/fail_merger.cdl
}
