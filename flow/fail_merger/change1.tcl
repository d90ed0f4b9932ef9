source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source [file dirname [info script]]/eco_buffers.tcl
source [file dirname [info script]]/resources.tcl

# Change 1 on release 1.0's routed top, on metal and via layers only: the MBIST result pair on clk beside the
# MBIST controller, its crossing to pclk beside the APB registers, and STATUS bits 3 and 4 in the read data. The
# new logic goes into spare groups, which were placed with every input tied. No cell is added, moved or resized.
set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set corners {slow fast typ}
read_kit_timing $fifo_macro $corners
read_liberty -corner slow $::env(SLICE_VIEWS)/hash_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/hash_slice_fast.lib
read_liberty -corner typ $::env(SLICE_VIEWS)/hash_slice_typ.lib
read_db $::env(START)
apply_kit_rules
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set start_stem $::env(START_PARASITICS)
set fanout_limit 8

read_corner_parasitics $start_stem $corners
report_slack $reports/change1_slack_before.rpt {slow fast}

# queries

# A register keeps its RTL name, with the type suffix that synthesis appends after a dollar sign.
proc find_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set full [$inst getName]
        if {$full eq $name || [string first "$name\$" $full] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one register $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [inst_centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc signal_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# functional loads, without the scan chain's next flop
proc functional_loads {net} {
    lmap iterm [loads_through_buffers $net] {expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}}
}

# The loads of a net behind any repair buffers on it.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_through_buffers [pin_net $inst X]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net that a pin reads, followed up through buffers to the logic that drives it.
proc source_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return [source_net [pin_net [$iterm getInst] A]]
        }
    }
    return $net
}

# every net of a buffered tree below a net
proc buffered_tree_nets {net} {
    set nets [list $net]
    foreach iterm [signal_loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            lappend nets {*}[buffered_tree_nets [pin_net [$iterm getInst] X]]
        }
    }
    return $nets
}

proc net_sinks {net} {
    llength [signal_loads $net]
}

# spare groups
# A group is free when its flops' clock pins are still on their tie net and no gate output has a net.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_inv_2$} [$inst getName] -> index]} continue
    set cells [dict create]
    foreach {role suffix} {inv inv_2 nand nand2_2 nor nor2_2 mux mux2_1 flop0 flop_0 flop1 flop_1} {
        dict set cells $role [$block findInst spare_${index}_$suffix]
    }
    set free 1
    foreach role {inv nand nor} {
        if {[[[dict get $cells $role] findITerm Y] getNet] ne "NULL"} {
            set free 0
        }
    }
    if {[[[dict get $cells mux] findITerm X] getNet] ne "NULL"} {
        set free 0
    }
    foreach role {flop0 flop1} {
        set clock_net [pin_net [dict get $cells $role] CLK]
        if {[$clock_net getName] ne "spare_${index}_tie_flops_net"} {
            set free 0
        }
    }
    if {$free} {
        lappend groups [list $index $cells [centroid [dict values $cells]]]
    }
}
puts "free spare groups: [llength $groups]"

proc nearest_groups {anchor count exclude} {
    global groups
    set ranked [lsort -real -index 0 [lmap group $groups {
        if {[lindex $group 0] in $exclude} continue
        list [distance $anchor [lindex $group 2]] $group
    }]]
    if {[llength $ranked] < $count} {
        error "only [llength $ranked] free spare groups left, $count needed"
    }
    lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}
}

# anchors in release 1.0
set done_flop [find_register u_mbist_ctrl.mbist_done]
set fail_flop [find_register u_mbist_ctrl.mbist_fail]
set quiesce_flop [find_register u_mbist_ctrl.quiesce]
set overflow_flop [find_register u_apb_regs.u_overflow_sync.q]
set rdata3_flop [find_register {u_apb_regs.apb_rdata\[3\]}]
set rdata4_flop [find_register {u_apb_regs.apb_rdata\[4\]}]
set done_net [pin_net $done_flop Q]
set fail_net [pin_net $fail_flop Q]
set quiesce_net [pin_net $quiesce_flop Q]

# STATUS read select
# Release 1.0 reads STATUS bit 2 (overflow) through one AND gate that takes the synchronised overflow and a
# read condition, and whose output meets the STATUS address decode in an AND-OR cell. The cell's single input is
# the hold condition of the read data register, under which the register keeps its value. Bits 3 and 4 take the
# decode and the read condition with the hold condition low. The stage stops if the netlist has another shape.
proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}
set overflow_loads [functional_loads [pin_net $overflow_flop Q]]
if {[llength $overflow_loads] != 1 || ![string match {sg13g2_and2_*} [master_of [lindex $overflow_loads 0]]]} {
    error "overflow_seen does not feed one AND2: [lmap iterm $overflow_loads {[$iterm getInst] getName}]"
}
set status_and [[lindex $overflow_loads 0] getInst]
set other_pin [expr {[[[lindex $overflow_loads 0] getMTerm] getName] eq "A" ? "B" : "A"}]
set load_net [source_net [pin_net $status_and $other_pin]]
set and_loads [functional_loads [pin_net $status_and X]]
if {[llength $and_loads] != 1 || ![string match {sg13g2_a2*oi_*} [master_of [lindex $and_loads 0]]]} {
    error "the overflow AND2 does not feed one AND-OR cell"
}
set and_or [[lindex $and_loads 0] getInst]
set and_pin [[[lindex $and_loads 0] getMTerm] getName]
set partner_pin [string map {A1 A2 A2 A1 B1 B2 B2 B1 C1 {}} $and_pin]
if {$partner_pin eq "" || ![string match {sg13g2_a221oi_*} [[$and_or getMaster] getName]]} {
    error "the overflow AND2 enters [$and_or getName] on an unpaired pin, or that cell has no single input"
}
set status_net [source_net [pin_net $and_or $partner_pin]]
set hold_net [source_net [pin_net $and_or C1]]
puts "STATUS read: read condition [$load_net getName], address decode [$status_net getName], hold [$hold_net getName]"

# synchronised reset nets, by their RTL names in the top: crst_n and prst_n, and not the functional reset, which
# MBIST exit asserts
proc reset_root {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}
set core_reset_root [reset_root crst_n]
set apb_reset_root [reset_root prst_n]
puts "reset roots: core [$core_reset_root getName], APB [$apb_reset_root getName]"

# groups: the clk pair nearest the MBIST controller, and the pclk flops nearest the STATUS read data
set mbist_groups [nearest_groups [centroid [list $done_flop $fail_flop $quiesce_flop]] 2 {}]
set apb_groups [nearest_groups [centroid [list $rdata3_flop $rdata4_flop $overflow_flop]] 3 \
    [lmap group $mbist_groups {lindex $group 0}]]
lassign [lmap group $mbist_groups {lindex $group 1}] m0 m1
lassign [lmap group $apb_groups {lindex $group 1}] p0 p1 p2
foreach group [concat $mbist_groups $apb_groups] {
    lassign [lindex $group 2] x y
    puts [format "spare group %d at (%.1f, %.1f) um" [lindex $group 0] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The router keeps release 1.0's guides for every net that the change leaves alone.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_top_route_resources $fifo_macro
if {![info exists ::env(NETLIST_ONLY)]} {
    global_route -start_incremental
}

# netlist edits
set changed_nets {}
set used_cells {}
proc cell {group role} {
    global used_cells
    set inst [dict get $group $role]
    if {$inst ni $used_cells} {
        lappend used_cells $inst
    }
    return $inst
}

# Only the inputs that are used leave their tie net.
proc join_pin {inst pin net} {
    global changed_nets
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend changed_nets $old
    }
    $iterm connect $net
    lappend changed_nets $net
}

proc new_net {name} {
    global block changed_nets
    set net [odb::dbNet_create $block change1_$name]
    lappend changed_nets $net
    return $net
}

proc drive {inst pin name} {
    $inst setDoNotTouch 0
    set net [new_net $name]
    [$inst findITerm $pin] connect $net
    return $net
}

# a gate's output on a new net, and its inputs on the nets given
proc gate {inst output name args} {
    set net [drive $inst $output $name]
    foreach {pin input} $args {
        join_pin $inst $pin $input
    }
    return $net
}

# result pair on clk
set valid [cell $m0 flop0]
set fail [cell $m1 flop0]
set valid_q [drive $valid Q result_valid]
set valid_qn [drive $valid Q_N result_valid_n]
set fail_q [drive $fail Q result_fail]
set fail_qn [drive $fail Q_N result_fail_n]
set valid_keep [gate [cell $m0 nor] Y result_valid_keep A $valid_qn B $quiesce_net]
join_pin $valid D [gate [cell $m0 mux] X result_valid_next A0 $valid_keep A1 $done_net S $done_net]
set fail_keep [gate [cell $m1 nor] Y result_fail_keep A $fail_qn B $quiesce_net]
join_pin $fail D [gate [cell $m1 mux] X result_fail_next A0 $fail_keep A1 $fail_net S $done_net]

# synchroniser, age and held fail on pclk
set meta [cell $p0 flop0]
set seen [cell $p0 flop1]
set age0 [cell $p1 flop0]
set age1 [cell $p1 flop1]
set age2 [cell $p2 flop0]
set held [cell $p2 flop1]
set stage $valid_q
foreach {flop name} [list $meta mbist_valid_meta $seen mbist_valid_seen $age0 mbist_valid_age0 $age1 mbist_valid_age1 \
    $age2 mbist_valid_age2] {
    join_pin $flop D $stage
    set stage [drive $flop Q $name]
    set q($name) $stage
}
set held_q [drive $held Q mbist_fail_held]
set held_qn [drive $held Q_N mbist_fail_held_n]
join_pin $held D [gate [cell $p2 mux] X mbist_fail_held_next A0 $fail_q A1 $held_q S $q(mbist_valid_age0)]

# STATUS bits 3 and 4 ORed into the read data's next state
set read_n [gate [cell $p1 nand] Y status_read_n A $status_net B $load_net]
set read [gate [cell $p1 nor] Y status_read A $read_n B $hold_net]
set read_low [gate [cell $p1 inv] Y status_read_low A $read]
set shown_n [gate [cell $p0 nand] Y status_done_n A $q(mbist_valid_seen) B $q(mbist_valid_age2)]
set bit3 [gate [cell $p0 nor] Y status_bit3 A $read_low B $shown_n]
set bit3_n [gate [cell $p0 inv] Y status_bit3_n A $bit3]
set bit4 [gate [cell $p2 nor] Y status_bit4 A $bit3_n B $held_qn]

foreach {flop mux term name} [list $rdata3_flop [cell $p0 mux] $bit3 rdata3_next $rdata4_flop [cell $p1 mux] $bit4 rdata4_next] {
    join_pin $flop D [gate $mux X $name A0 [pin_net $flop D] A1 $term S $term]
}

# clock leaves
# A flop joins the leaf of its own domain, reached from the port through buffers only, with the lowest clock-pin
# slew at the typical corner among the nearest leaves that keep the fanout limit after the join.
proc leaf_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        sta::redirect_string_begin
        report_slews -scenes typ -digits 4 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "no slew reported for [get_full_name $pin]: $text"
        }
        set worst [expr {max($worst, $rise, $fall)}]
    }
    return $worst
}

proc clock_leaves {port} {
    set leaves {}
    foreach net [clock_tree_nets $port] {
        set registers 0
        foreach iterm [signal_loads $net] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc join_leaf {flops port candidates} {
    global fanout_limit
    set anchor [centroid $flops]
    set ranked [lsort -real -index 0 [lmap net [clock_leaves $port] {
        set room [expr {$fanout_limit - [net_sinks $net]}]
        if {$room < [llength $flops]} continue
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        list [distance $anchor [inst_centre $driver]] $net
    }]]
    set nearest [lrange $ranked 0 [expr {$candidates - 1}]]
    set best [lindex [lsort -real -index 0 [lmap entry $nearest {list [leaf_slew [lindex $entry 1]] [lindex $entry 1]}]] 0]
    lassign $best slew net
    foreach flop $flops {
        join_pin $flop CLK $net
    }
    puts [format "clock leaf %s (%s): %s, %.1f ps before the join, %d sinks after" [$net getName] $port \
        [join [lmap flop $flops {$flop getName}] " "] [expr {$slew * 1e3}] [net_sinks $net]]
}
join_leaf [list $valid $fail] clk 4
join_leaf [list $meta $seen $age0] pclk 4
join_leaf [list $age1 $age2 $held] pclk 4

# reset leaves: for each flop, the nearest net of the synchronised reset's buffered tree with room under the
# fanout limit
proc join_reset {flops root} {
    global fanout_limit
    set nets [buffered_tree_nets $root]
    foreach flop $flops {
        set anchor [inst_centre $flop]
        set ranked [lsort -real -index 0 [lmap net $nets {
            if {[net_sinks $net] >= $fanout_limit} continue
            set sinks [lmap iterm [signal_loads $net] {$iterm getInst}]
            list [distance $anchor [centroid $sinks]] $net
        }]]
        if {![llength $ranked]} {
            error "no reset net under [$root getName] has room for [$flop getName]"
        }
        set net [lindex $ranked 0 1]
        join_pin $flop RESET_B $net
        puts "reset net [$net getName]: [$flop getName], [net_sinks $net] sinks after"
    }
}
join_reset [list $valid $fail] $core_reset_root
join_reset [list $meta $seen $age0 $age1 $age2 $held] $apb_reset_root

# spare map: every spare cell, with the function that the change gave it
set functions [dict create \
    [$valid getName] u_mbist_ctrl.result_valid [$fail getName] u_mbist_ctrl.result_fail \
    [$meta getName] u_apb_regs.u_mbist_valid_sync.meta [$seen getName] u_apb_regs.u_mbist_valid_sync.q \
    [$age0 getName] {u_apb_regs.mbist_valid_age[0]} [$age1 getName] {u_apb_regs.mbist_valid_age[1]} \
    [$age2 getName] {u_apb_regs.mbist_valid_age[2]} [$held getName] u_apb_regs.mbist_fail_held]
foreach inst $used_cells {
    if {![dict exists $functions [$inst getName]]} {
        dict set functions [$inst getName] "change 1 logic"
    }
}
set channel [open [file dirname $::env(RESULT)]/spare_cells.csv w]
puts $channel "instance,master,x,y,used_by"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set function ""
    if {[dict exists $functions [$inst getName]]} {
        set function [dict get $functions [$inst getName]]
    }
    puts $channel [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $function]
}
close $channel
puts "spare cells used: [llength $used_cells] in [llength [lsort -unique [lmap inst $used_cells {regsub {_[a-z0-9]+_?[0-9]*$} [$inst getName] {}}]]] groups"

# routing
# The nets whose pins changed lose their wires, and the router puts them back on Metal2 to Metal5, the layers of
# release 1.0's signal routing. Every other wire stays.
set changed_nets [lsort -unique $changed_nets]
# a trial of the netlist edits alone, for the equivalence check before routing
if {[info exists ::env(NETLIST_ONLY)]} {
    write_db $::env(RESULT)
    exit
}

set rerouted 0
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/change1_congestion.rpt
set drc_report $reports/change1_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# A diode would be a base-layer change, so antenna misses stop the stage.
if {[check_antennas -report_file $reports/change1_antennas.rpt]} {
    error "antenna violations after the change's routing, see $reports/change1_antennas.rpt"
}

check_placement -verbose -report_file_name $reports/change1_placement.rpt
global_connect
require_supplies
write_db $::env(RESULT)

# slack, electrical limits and clock-pin slew on the change's own extraction
extract_corner_parasitics [file rootname $::env(RESULT)]
read_sdc_strict $::env(SDC)
read_corner_parasitics [file rootname $::env(RESULT)] $corners
report_slack $reports/change1_slack.rpt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/change1_electrical.rpt
set channel [open $reports/change1_clock_slew.rpt w]
foreach inst [list $valid $fail $meta $seen $age0 $age1 $age2 $held] {
    set pin [get_pins [$inst getName]/CLK]
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 $pin
    set text [sta::redirect_string_end]
    regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall
    puts $channel [format "%s/CLK %.1f ps" [$inst getName] [expr {max($rise, $fall) * 1e3}]]
}
foreach entry [slow_clock_pins typ 0.150] {
    set iterm [lindex $entry 0]
    puts $channel [format "over 150 ps: %s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {[lindex $entry 1] * 1e3}]]
}
close $channel
