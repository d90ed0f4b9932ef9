source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
source [file dirname [info script]]/checks.tcl

set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
read_kit_timing $fifo_macro {slow fast}
read_liberty -corner slow $::env(SLICE_VIEWS)/hash_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/hash_slice_fast.lib
read_db $::env(DATABASE)
apply_kit_rules
set mode $::env(MODE)
set sdc $::env(PROJECT_ROOT)/constraints/fail_merger/$mode.sdc
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : ""}]
set reports $::env(REPORTS)

# The routed top is timed with its tree propagated and the extracted wires of
# each corner, as sign-off scales them (PARASITICS is the stem of the SPEF files
# of the slow and fast corners). The SPEF is read again after the SDC, because
# set_load leaves the loaded nets timed wrongly until then.
set routed [info exists ::env(PARASITICS)]
if {$routed} {
    set ::clock_tree_built 1
    read_corner_parasitics $::env(PARASITICS) {slow fast}
    read_sdc_strict $sdc
    read_corner_parasitics $::env(PARASITICS) {slow fast}
} else {
    read_sdc_strict $sdc
    estimate_parasitics -placement
}

# checks in this mode
require_constrained_top $reports/${prefix}unconstrained_$mode.rpt
report_slack $reports/${prefix}slack_$mode.rpt {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/${prefix}paths_$mode.rpt
if {$routed} {
    report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $reports/${prefix}hold_paths_$mode.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${prefix}electrical_$mode.rpt
    report_clock_tree $reports/${prefix}clock_tree_$mode.rpt clk slow
}
