source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl

read_db $::env(FLOORPLAN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# The ring in the die margin gives the TopMetal1 straps beside the slices and
# the TopMetal2 bars on the north and south edges that hold the taps. Its rails
# and every TopMetal2 stripe are wider than 5 um, so each keeps 6 um or more to
# its neighbour. TopMetal1 straps cover the spine, and TopMetal2 stripes cross
# the whole die, slices included. The stacks from the rails up to TopMetal1 are
# held to two cuts across, because a stack as wide as the strap blocks every
# upright Metal2 and Metal4 track under it, two thirds of the spine.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 6.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 30.0 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices
# Each slice has its own grid with its supply pins on TopMetal1, so the top
# only drops vias where its TopMetal2 stripes cross them.
set slices {}
set fifos {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        hash_slice { lappend slices [$inst getName] }
        RM_IHPSG13_2P_512x32_c2_bm_bist { lappend fifos [$inst getName] }
    }
}
define_pdn_grid -name slices -macro -instances $slices -voltage_domains Core -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# fifo macros
# VDD!, VDDARRAY! and VSS! run upright on Metal4 across each macro, so Metal5
# stripes cross them and reach the TopMetal1 straps of the spine.
define_pdn_grid -name fifos -macro -instances $fifos -voltage_domains Core -halo {0 0 0 0}
add_pdn_stripe -grid fifos -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid fifos -layers {Metal4 Metal5}
add_pdn_connect -grid fifos -layers {Metal5 TopMetal1}

# The slices own TopMetal1 inside their outline. Obstructions keep the top's
# straps off them while the grid is built and are removed afterwards.
set top_metal1 [$tech findLayer TopMetal1]
set keepouts {}
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    lappend keepouts [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# taps
# Each rail gets three TopMetal2 taps on the north edge and three on the south
# edge, near a sixth, a half and five sixths of the die width. They are the
# feed points of the drop analysis and what the chip's grid joins. A tap runs
# from the die edge to its own ring bar. The taps of the inner bar pass the
# outer bar through a gap cut into it, and the outer net's vias under the gap
# go with it, because TopMetal2 is the top metal and a chip wire can reach an
# inner tap no other way.
set top_metal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [$die dx]
set tap_width [ord::microns_to_dbu 30.0]
set inner_offset [ord::microns_to_dbu 45.0]
set gap_margin [ord::microns_to_dbu 6.0]
set taps [dict create]
foreach edge {north south} {
    # ring bars of this edge, outer first
    set bars {}
    foreach net_name {VDD VSS} {
        set bar ""
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDX] < [$core dx]} continue
                if {($edge eq "north" && [$box yMin] > [$core yMax]) ||
                    ($edge eq "south" && [$box yMax] < [$core yMin])} {
                    set bar $box
                }
            }
        }
        if {$bar eq ""} {
            error "no TopMetal2 ring bar of $net_name on the $edge edge"
        }
        set distance [expr {$edge eq "north" ? [$die yMax] - [$bar yMax] : [$bar yMin] - [$die yMin]}]
        lappend bars [list $distance $net_name $bar]
    }
    lassign [lsort -integer -index 0 $bars] outer inner

    foreach share {1 3 5} {
        set centre [expr {$share * $die_width / 6}]
        foreach {place offset} [list $outer 0 $inner $inner_offset] {
            lassign $place distance net_name bar
            set x0 [expr {$centre + $offset - $tap_width / 2}]
            set x1 [expr {$x0 + $tap_width}]
            if {$edge eq "north"} {
                set y0 [$bar yMin]
                set y1 [$die yMax]
            } else {
                set y0 [$die yMin]
                set y1 [$bar yMax]
            }

            # gap in the outer bar
            if {$offset} {
                lassign $outer outer_distance outer_net outer_bar
                set gap_x0 [expr {$x0 - $gap_margin}]
                set gap_x1 [expr {$x1 + $gap_margin}]
                set swire [$outer_bar getSWire]
                set layer [$outer_bar getTechLayer]
                set type [$outer_bar getWireShapeType]
                set bar_box [list [$outer_bar xMin] [$outer_bar yMin] [$outer_bar xMax] [$outer_bar yMax]]
                odb::dbSBox_destroy $outer_bar
                lassign $bar_box bx0 by0 bx1 by1
                odb::dbSBox_create $swire $layer $bx0 $by0 $gap_x0 $by1 $type
                set right [odb::dbSBox_create $swire $layer $gap_x1 $by0 $bx1 $by1 $type]
                foreach outer_swire [[$block findNet $outer_net] getSWires] {
                    foreach box [$outer_swire getWires] {
                        if {![$box isVia]} continue
                        if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} continue
                        odb::dbSBox_destroy $box
                    }
                }
                set outer [list $outer_distance $outer_net $right]
            }

            # tap from the die edge to the bar
            set swire [$bar getSWire]
            odb::dbSBox_create $swire $top_metal2 $x0 $y0 $x1 $y1 [$bar getWireShapeType]
            dict lappend taps $net_name [list $x0 $y0 $x1 $y1]
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach tap [dict get $taps $net_name] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal2 {*}$tap
        $pin setPlacementStatus FIRM
    }
    puts "$net_name: [llength [$bterm getBPins]] taps on TopMetal2"
}

# wide TopMetal2 spacing
# The kit wants 5 um between TopMetal2 lines where one is wider than 5 um and
# they run side by side for more than 50 um. pdngen does not know the rule.
set lines {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal2} continue
            lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set wide [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
set close 0
foreach first $lines {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $lines {
        if {$second eq $first} continue
        lassign $second bx0 by0 bx1 by1
        if {min($ay1 - $ay0, $ax1 - $ax0) <= $wide && min($by1 - $by0, $bx1 - $bx0) <= $wide} continue
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {($overlap_x > $run && $overlap_y < 0 && -$overlap_y < $wide) ||
            ($overlap_y > $run && $overlap_x < 0 && -$overlap_x < $wide)} {
            incr close
            puts "TopMetal2 lines closer than 5 um: $first and $second"
        }
    }
}
puts "TopMetal2: [llength $lines] lines checked, [expr {$close / 2}] pairs too close"
if {$close} {
    error "wide TopMetal2 lines break the 5 um spacing"
}

# checks
require_supplies
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $::env(REPORTS)/grid_$net_name.rpt
}

write_db $::env(RESULT)
