source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/spare_sites.tcl
source [file dirname [info script]]/checks.tcl

set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
read_kit_timing $fifo_macro {slow fast}
read_liberty -corner slow $::env(SLICE_VIEWS)/hash_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/hash_slice_fast.lib
read_db $::env(PDN)
apply_kit_rules
read_sdc_strict $::env(SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $::env(REPORTS)
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# fifo read registers
# Read data of every fifo macro is captured at its pins with no logic between.
# Those flops are moved to the first row past the row cut in front of their
# pin, and the detailed placer legalizes them there.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
}
set row_cut [ord::microns_to_dbu 10.0]
set read_flops 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $fifo_macro} continue
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    foreach iterm [$macro getITerms] {
        if {![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        foreach sink [[$iterm getNet] getITerms] {
            set flop [$sink getInst]
            if {[[$flop getMaster] isBlock] || ![dict exists $registers $flop]} continue
            set master [$flop getMaster]
            set y [expr {$pins_up ? [$box yMax] + $row_cut : [$box yMin] - $row_cut - [$master getHeight]}]
            $flop setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
            incr read_flops
        }
    }
}
puts "fifo read flops moved to their pins: $read_flops"

# scan chains by location
set scan_chain_file [file dirname $::env(RESULT)]/scan_chains.txt
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# spare groups, each held on legal sites inside its own window before the
# rest is legalized, and fixed once legalized
set spares [insert_spare_groups 150.0]
hold_spare_groups $spares 150.0

# port buffers
# buffer_ports passes over some ports, among them those that case analysis
# holds in this mode (test_mode, scan_en, mbist_en). insert_buffer crashes on
# those, so their buffers are made in the database, each next to its pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set first [[[lindex $iterms 0] getInst] getMaster]
    if {[string match *tie* [$first getName]]} continue
    if {[llength $iterms] == 1 && [$first getName] eq "sg13g2_buf_2"} continue
    set name [$bterm getName]
    # An instance name that ends in a bus index, such as port_buffer_x[3], is
    # read back from parasitics as a bit of a bus and not found, so the
    # buffer's name carries the index as a suffix.
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_[string map {[ _ ] {}} $name]]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffer on $name"
}

# electrical and setup repair
# repair_design passes over nets that case analysis holds, so the test and bist
# enables are freed while it runs. scan_en alone reaches about 6,400 pins.
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design
read_sdc_strict $::env(SDC)
estimate_parasitics -placement
report_slack $reports/place_slack_before_repair.rpt {slow fast}
repair_timing -setup -skip_last_gasp

# legal placement
detailed_placement
optimize_mirroring
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
check_placement -verbose -report_file_name $reports/placement.rpt

# flow checks
global_connect
require_supplies
require_legal_macros
require_constrained_top $reports/unconstrained.rpt

# timing at placement
estimate_parasitics -placement
report_slack $reports/place_slack.rpt {slow fast}
report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 10 \
    -fields {capacitance slew fanout} -digits 3 > $reports/place_paths.rpt
report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 100 -format end \
    > $reports/place_ends.rpt
report_design_area

write_db $::env(RESULT)

# layout picture
# At the top the TopMetal2 stripes cover every cell, so both top metals and the
# supply nets are left out and the cells show as their placement density.
save_image -width 600 \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
exec magick $::env(IMAGE) -colors 32 $::env(IMAGE)
