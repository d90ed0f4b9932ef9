source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl

set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
read_kit_timing $fifo_macro {slow fast}
read_liberty -corner slow $::env(SLICE_VIEWS)/hash_slice_slow.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/hash_slice_fast.lib
read_db $::env(ROUTED)
apply_kit_rules
set final [file rootname $::env(RESULT)]

# The tree step named each spine net after its repeater, and a netlist reader
# cannot hold a cell and a net of one name. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# database, DEF and netlist go out before extraction, which drops the router's patches
global_connect
require_supplies
require_legal_macros
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $final.v

# nominal parasitics, and those of the slow and fast corners as sign-off scales them
extract_corner_parasitics $final

report_design_area

# layout picture
# TopMetal2 covers every cell at the top, so both top metals, the supply nets
# and the filler cells are hidden, and the cells show as their density.
save_image -width 700 \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
exec magick $::env(IMAGE) -colors 32 $::env(IMAGE)
