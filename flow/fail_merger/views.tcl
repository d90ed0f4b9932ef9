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

# The parasitics come from one extraction, scaled by the corner as the flow's corner parasitics are.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
}

# The model is of the functional mode: test, scan and MBIST inputs held at 0, as the func constraints hold them.
# Clocks are propagated through the built tree; drivers, loads, derates and uncertainty are left to the level
# above, since write_timing_model would fold a driving cell on each clock into every arc.
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
write_timing_model -library_name fail_merger_$corner -cell_name fail_merger $views/fail_merger_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fail_merger.lef
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    write_cdl -include_fillers -masters [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
        $kit/sg13g2_sram/cdl/$fifo_macro.cdl $::env(SLICE_CDL)] $views/fail_merger.cdl
}
