source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/decap.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source [file dirname [info script]]/resources.tcl
source [file dirname [info script]]/eco_buffers.tcl

# Post-route repair of the top on its extracted wires. Global-route estimates
# read some long nets at half their extracted capacitance: the bist enable of
# the outer drain macro (a buf_2 driving 290 um) read 119 fF there and 217 fF
# extracted, 0.97 ns of slew against the macro's 0.595 ns.
set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set corners {slow fast typ}
read_kit_timing $fifo_macro $corners
read_liberty -corner slow $::env(SLICE_VIEWS)/hash_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/hash_slice_fast.lib
read_liberty -corner typ $::env(SLICE_VIEWS)/hash_slice_typ.lib
read_db $::env(ROUTED)
apply_kit_rules
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set stem [file rootname $::env(ROUTED)]
set round $::env(ROUND)
set_top_route_resources $fifo_macro

read_corner_parasitics $stem $corners
report_slack $reports/eco_${round}_slack_before.rpt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${round}_electrical_before.rpt

# Decap and filler cells leave the rows so that new and resized cells find
# room. Decap goes back before the router runs, and filler cells after it.
set removed 0
foreach inst [$block getInsts] {
    if {[string match {sg13g2_decap_*} [[$inst getMaster] getName]] || [string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "decap and filler cells taken out: $removed"
global_route -start_incremental

set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Nets that repair changes are estimated from placement, and the others keep
# their extracted parasitics. The margins cover the estimate's shortfall on
# the new wires.
estimate_parasitics -placement
read_corner_parasitics $stem $corners
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design -slew_margin 20 -cap_margin 20
puts "buffers for nets over a limit, or fifo macro inputs over 0.50 ns, on their extracted wires: [buffer_violating_nets sg13g2_buf_8 eco_buffer_${round} $fifo_macro slow 0.50]"
puts "buffers for clock pins over 140 ps at the typical corner: [buffer_slow_clock_pins typ 0.140 sg13g2_buf_8 eco_clock_${round}]"

# Unchanged cells are locked while the placer legalizes, so that only new and
# resized cells move.
set locked {}
set moved [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        dict set moved $name 1
    }
}
puts "cells new, resized or moved by repair: [dict size $moved]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Each net whose pins changed or moved loses its wires, and so does a wire
# with an extended end point, which the router reads back as non-orthogonal.
set decoder [odb::dbWireDecoder]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set changed [expr {![dict exists $routed_pins [$net getName]] || [dict get $routed_pins [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    $decoder begin [$net getWire]
    while {!$changed && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set changed [expr {$op == $odb::dbWireDecoder_POINT_EXT}]
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt

# decap before the router sees the rows
insert_row_decap {sg13g2_decap_8 sg13g2_decap_4} DECAP_ECO_${round}_
global_connect
set drc_report $reports/eco_${round}_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# remaining antenna misses get diodes and another pass of the router, with
# the decap out of the way while the diodes are placed
set rounds 0
while {[check_antennas -report_file $reports/eco_${round}_antennas.rpt] && $rounds < 3} {
    foreach inst [$block getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    insert_row_decap {sg13g2_decap_8 sg13g2_decap_4} DECAP_ECO_${round}_${rounds}_
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr rounds
}

insert_row_decap {sg13g2_fill_2 sg13g2_fill_1} FILL_
check_placement -verbose -report_file_name $reports/eco_${round}_placement.rpt
global_connect
require_supplies
write_spare_map [file dirname $::env(RESULT)]/spare_cells.csv
write_db $::env(RESULT)

# limits after the round, on the extraction that a next round reads
extract_corner_parasitics [file rootname $::env(RESULT)]
read_sdc_strict $::env(SDC)
read_corner_parasitics [file rootname $::env(RESULT)] $corners
report_slack $reports/eco_${round}_slack.rpt {slow fast}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${round}_electrical.rpt
set channel [open $reports/eco_${round}_clock_slew.rpt w]
foreach entry [slow_clock_pins typ 0.140] {
    puts $channel [format "%s %.3f ns" [[lindex $entry 0] getName] [lindex $entry 1]]
}
close $channel
