source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/decap.tcl
source [file dirname [info script]]/resources.tcl

set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
read_kit_timing $fifo_macro {slow fast}
read_liberty -corner slow $::env(SLICE_VIEWS)/hash_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/hash_slice_fast.lib
read_db $::env(CTS)
apply_kit_rules
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# antenna diodes at the slice boundary
# The slice abstract has no antenna values, so check_antennas cannot see a long
# top wire that ends on a slice input, nor one that a slice output drives into
# a gate. Each slice input and each gate a slice drives gets a diode beside
# its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "hash_slice"} continue
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets [lmap sink [$net getITerms] {
                expr {[$sink isInputSignal] && [$sink getInst] ne $slice ? $sink : [continue]}
            }]
        }
        foreach target $targets {
            set diode [odb::dbInst_create $block $diode_master antenna_slice_$diodes]
            [$diode findITerm A] connect $net
            set box [$target getBBox]
            $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "antenna diodes at the slice boundary: $diodes"
global_connect
detailed_placement

# layers and resources
set_top_route_resources $fifo_macro

# global route, stopping on any overflow
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50} message]} {
    write_db [file rootname $::env(RESULT)]_failed.odb
    error $message
}
estimate_parasitics -global_routing
report_slack $reports/grt_slack_before.rpt {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $reports/grt_paths_before.rpt

# repair in every mode at once, as after the tree
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -hold_margin 0.05 -setup_margin 0.02 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# antenna diodes on the global routes
# The margin of 30% leaves room for the detours that detailed routing adds. At
# 10%, 72 nets still broke the rule after detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose -report_file_name $reports/route_placement.rpt

# Detailed routing starts only with setup nearly met and hold met at global
# route. Global-route parasitics read setup pessimistic on this kit, so a small
# miss is allowed there.
read_sdc_strict $::env(SDC)
estimate_parasitics -global_routing
report_slack $reports/grt_slack.rpt {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $reports/grt_paths.rpt
report_checks -through [get_ports out_ready] -path_delay max -scenes slow -format full_clock_expanded \
    -digits 3 > $reports/grt_out_ready.rpt
set setup_floor -0.15
set hold_floor -0.01
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < $setup_floor || $hold < $hold_floor} {
        write_db [file rootname $::env(RESULT)]_failed.odb
        error "timing at global route ($corner setup $setup ns, hold $hold ns) is too far from closure to route"
    }
}

# decap before the router sees the rows
insert_row_decap {sg13g2_decap_8 sg13g2_decap_4} DECAP_
global_connect
write_db $::env(RESULT)
