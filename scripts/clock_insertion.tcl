source scripts/flat_design.tcl

set report_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/fail_merger"}]
file mkdir $report_dir

# register clock pins by kind: the fifo and bank SRAMs, and the flops of each clock
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    switch -- $ref {
        RM_IHPSG13_2P_512x32_c2_bm_bist { set group fifo-sram }
        RM_IHPSG13_1P_512x64_c2_bm_bist { set group slice-sram }
        default {
            if {[llength $clocks] != 1} continue
            set group flop-[lindex $clocks 0]
        }
    }
    dict lappend groups $group [get_property $pin arrival_max_rise]
}

# earliest and latest arrival of the rising edge, late-derated as the clock-tree check counts it
set lines {}
foreach group {flop-clk fifo-sram slice-sram flop-pclk} {
    if {![dict exists $groups $group]} {
        error "no clock pins of the kind $group"
    }
    set arrivals [lsort -real [dict get $groups $group]]
    lappend lines [format "%-6s %-5s %-11s %6d pins  %7.3f  %7.3f ns" $mode $corner $group \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

puts [join $lines \n]
set channel [open $report_dir/clock_insertion_${mode}_$corner.rpt w]
puts $channel [join $lines \n]
close $channel
