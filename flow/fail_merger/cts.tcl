source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source [file dirname [info script]]/clock_fanout.tcl
source [file dirname [info script]]/checks.tcl

set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
read_kit_timing $fifo_macro {slow fast}
read_liberty -corner slow $::env(SLICE_VIEWS)/hash_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/hash_slice_fast.lib
read_db $::env(PLACED)
apply_kit_rules
read_sdc_strict $::env(SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $::env(REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The builder balances the slices against the top's registers only when both
# sit in one tree, and there it also puts the clock gates beside the slices,
# a slice latency ahead of the gated registers. The slice and fifo clock pins
# therefore leave the net for the build. The fifo macros join the register
# tree afterwards, because their inputs already need 0.9 ns of hold.
set slices {}
set fifos {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        hash_slice { lappend slices $inst }
        RM_IHPSG13_2P_512x32_c2_bm_bist { lappend fifos $inst }
    }
}
set slice_clock_pins [detach_clock_pins $slices clk]
set fifo_clock_pins [detach_clock_pins $fifos {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}]

# top tree
# Leaves keep the kit's fanout limit of 8. The tree's nets keep the default
# wire rule, because double spacing on them overflowed the global route in the
# strips beside the inner fifo macros.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -apply_ndr none

# tree buffers over the fifo macros
# The builder sets buffers on its tree points, some of them over a fifo macro,
# and legalizing moves those to the nearest row, often on the far side of the
# macro from their loads, so their nets cross back through the strips. Each
# goes to the centre of its loads first.
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] ne "TIMING"} continue
    lassign [$inst getLocation] x y
    foreach fifo $fifos {
        set box [$fifo getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [lmap iterm [[$output getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [centre_of [$iterm getBBox]] : [continue]}
        }]
        if {![llength $loads]} continue
        set load_x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads]}]
        set load_y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads]}]
        place_at $inst $load_x $load_y
        incr moved
    }
}
puts "tree buffers moved off the fifo macros: $moved"

# root, spine and feeds
# The builder drives its root straight from the port across half the die. A
# root buffer now stands at the clk pin at the foot of the western strip, and
# repeaters at most 300 um apart carry the spine up the strip and across to
# the die centre. There one feed buffer drives the top's tree and another a
# branch of its own to the four slice ports.
set buffer_master [$db findMaster sg13g2_buf_16]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] pin_x pin_y
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

set root [odb::dbInst_create $block $buffer_master clk_root]
set spine_net [odb::dbNet_create $block clk_spine]
$spine_net setSigType CLOCK
place_at $root $pin_x $pin_y

set top_feed [odb::dbInst_create $block $buffer_master clk_top_feed]
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
place_at $top_feed $centre_x $centre_y

set slice_feed [odb::dbInst_create $block $buffer_master clk_slice_feed]
set slice_net [odb::dbNet_create $block clk_slices]
$slice_net setSigType CLOCK
place_at $slice_feed [expr {$centre_x + [$buffer_master getWidth]}] $centre_y

foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $top_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $spine_net

# The spine turns towards the centre just above the inner drain macro, whose
# top edge the strip reaches there.
set inner_top 0
foreach fifo $fifos {
    if {[string match *drain* [$fifo getName]]} {
        set inner_top [expr {max($inner_top, [[$fifo getBBox] yMax])}]
    }
}
set turn_y [expr {$inner_top + [ord::microns_to_dbu 15.0]}]
set points [list [list $pin_x $turn_y] [list $centre_x $centre_y]]
set spine_buffers 0
set from [list $pin_x $pin_y]
foreach point $points {
    lassign $from x0 y0
    lassign $point x1 y1
    set stages [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double([ord::microns_to_dbu 300.0])))}]
    for {set k 1} {$k <= $stages} {incr k} {
        if {$point eq [lindex $points end] && $k == $stages} break
        set repeater [odb::dbInst_create $block $buffer_master clk_spine_$spine_buffers]
        [$repeater findITerm A] connect $spine_net
        set spine_net [odb::dbNet_create $block clk_spine_net_$spine_buffers]
        $spine_net setSigType CLOCK
        [$repeater findITerm X] connect $spine_net
        place_at $repeater [expr {$x0 + ($x1 - $x0) * $k / double($stages)}] \
            [expr {$y0 + ($y1 - $y0) * $k / double($stages)}]
        incr spine_buffers
    }
    set from $point
}
puts "spine repeaters: $spine_buffers"
[$top_feed findITerm A] connect $spine_net
[$top_feed findITerm X] connect $top_net
[$slice_feed findITerm A] connect $spine_net
[$slice_feed findITerm X] connect $slice_net
foreach iterm $slice_clock_pins {
    $iterm connect $slice_net
}
puts "clock root at [lmap value [$root getLocation] {ord::dbu_to_microns $value}] um"

# slice branch
# Each slice port gets its own chain of buffers at most 250 um apart on the
# straight line from the centre. The four chains are mirror images, so their
# delays match.
foreach iterm $slice_clock_pins {
    set slice [[$iterm getInst] getName]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set end_x [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * [ord::microns_to_dbu 15.0]}]
    set distance [expr {abs($end_x - $centre_x) + abs($pin_y - $centre_y)}]
    set stages [expr {int(ceil($distance / double([ord::microns_to_dbu 250.0])))}]
    $iterm disconnect
    set net $slice_net
    for {set k 1} {$k <= $stages} {incr k} {
        set buffer [odb::dbInst_create $block $buffer_master clk_${slice}_$k]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clk_${slice}_net_$k]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        place_at $buffer [expr {$centre_x + ($end_x - $centre_x) * $k / double($stages)}] \
            [expr {$centre_y + ($pin_y - $centre_y) * $k / double($stages)}]
    }
    $iterm connect $net
    puts "$slice: $stages buffers from the centre"
}
detailed_placement

attach_to_register_tree $fifo_clock_pins clk
detailed_placement

# The builder drove the sixteen leaf buffers of each small gated tree in the
# drain fifo straight from its root. Those roots get a level of their own.
puts "clock buffers added for the fanout limit: [split_clock_fanout 8 clk_split]"
detailed_placement

# branch balance
# Three branches leave the centre: the clock gates with the registers behind
# them, the ungated registers, and the slices, whose view carries their own
# tree as the clock port's insertion delay. The latest register of each branch
# is brought level with the latest of all by buffers ahead of the branch root.
# The builder's own delay buffers ahead of the ungated branch go first, since
# they balance it against the gates alone.
set channel [open $::env(SLICE_VIEWS)/hash_slice_slow.lib]
set view [read $channel]
close $channel
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)"\)} \
        $view -> slice_latency]} {
    error "the slow slice view has no clock insertion delay"
}

set register_root [$block findInst clkbuf_regs_0_clk]
set gate_root [$block findInst clkbuf_0_clk]
if {$register_root eq "NULL" || $gate_root eq "NULL"} {
    error "the clock tree has no separate register and gate roots"
}
set input [$register_root findITerm A]
set removed 0
while {[$input getNet] ne $top_net} {
    set driver {}
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "unexpected cell [expr {$driver eq "" ? "(none)" : [$driver getName]}] ahead of the register root"
    }
    set old_net [$input getNet]
    if {![string match delaybuf_* [$driver getName]] || [llength [$old_net getITerms]] != 2} {
        # a wire repair buffer stays, and the walk goes on above it
        set input [$driver findITerm A]
        continue
    }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
}
puts "delay buffers removed ahead of the register root: $removed"
detailed_placement

# a register is gated when a clock gate drives its clock net through buffers
proc gated_register {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set registers {}
foreach pin [all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* $master]} continue
    lappend registers [list $pin [expr {[gated_register $inst] ? "gated" : "ungated"}]]
}
set roots [dict create gated [$gate_root findITerm A] ungated [$register_root findITerm A] \
    slices [$slice_feed findITerm A]]
set delay_master [$db findMaster sg13g2_buf_4]
set stage_delay 0.13

# The platform's clock wire estimate holds every layer at Metal2's resistance.
# On the routed top of the first full pass it read the registers at 3.574 to
# 4.050 ns and the slice port at 2.049 ns, against 3.039 to 3.526 ns and
# 1.836 ns once extracted: the branches with long wires read 0.3 ns slow
# against the slice branch's short ones, and the balance put the slices that
# much late. Metal4's values read 3.181 to 3.650 ns and 1.935 ns on the same
# layout, both branches 0.10 to 0.14 ns slow, so the balance and the repairs
# after it use them.
set_wire_rc -clock -layer Metal4
set delay_count 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latest [dict create gated 0.0 ungated 0.0 slices 0.0]
    foreach entry $registers {
        lassign $entry pin branch
        dict set latest $branch [expr {max([dict get $latest $branch], [get_property $pin arrival_max_rise])}]
    }
    foreach slice $slices {
        set arrival [expr {[get_property [get_pins [$slice getName]/clk] arrival_max_rise] + $slice_latency}]
        dict set latest slices [expr {max([dict get $latest slices], $arrival)}]
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    puts [format "latest register: gated %.3f ns, ungated %.3f ns, slices %.3f ns (view %.3f ns)" \
        [dict get $latest gated] [dict get $latest ungated] [dict get $latest slices] $slice_latency]

    set added 0
    dict for {branch arrival} $latest {
        set stages [expr {int(round(($target - $arrival) / $stage_delay))}]
        set input [dict get $roots $branch]
        set root [$input getInst]
        lassign [$root getLocation] x y
        for {set k 0} {$k < $stages} {incr k} {
            set delay [odb::dbInst_create $block $delay_master clk_delay_$delay_count]
            set net [odb::dbNet_create $block clk_delay_net_$delay_count]
            $net setSigType CLOCK
            [$delay findITerm A] connect [$input getNet]
            $input disconnect
            [$delay findITerm X] connect $net
            $input connect $net
            place_at $delay $x [expr {$y - ($k + 1) * [$delay_master getHeight]}]
            set input [$delay findITerm A]
            incr delay_count
            incr added
        }
    }
    if {!$added} break
    detailed_placement
}
puts "clock delay stages: $delay_count"

# tree before repair
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_before.rpt clk slow
report_clock_tree $reports/cts_tree_pclk.rpt pclk slow
report_slack $reports/cts_slack_before.rpt {slow fast}

# setup and hold repair at both corners
# Repair sees every mode at once: with the test and bist enables free, scan
# shift gets its hold buffers in the same pass at the functional period.
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design
repair_timing -setup -hold -hold_margin 0.05 -setup_margin 0.02 -max_buffer_percent 20
detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

# timing after the tree
read_sdc_strict $::env(SDC)
estimate_parasitics -placement
report_clock_tree $reports/cts_tree.rpt clk slow
report_slack $reports/cts_slack.rpt {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/cts_hold_paths.rpt
report_checks -through [get_ports out_ready] -path_delay max -scenes slow -format full_clock_expanded \
    -digits 3 > $reports/cts_out_ready.rpt

global_connect
require_supplies
require_constrained_top $reports/cts_unconstrained.rpt
write_db $::env(RESULT)
