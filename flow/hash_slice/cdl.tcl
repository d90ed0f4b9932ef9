# A transistor-level netlist (CDL) of the routed slice, from its final database, with the kit's subcircuits for the
# standard cells and the banks. The top's sign-off takes it as the slice's netlist, so that its LVS compares the
# slice's layout where it stands in the top's GDS.
set build build/hash_slice
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $build/6_final.odb
write_cdl -include_fillers -masters [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
    $kit/sg13g2_sram/cdl/RM_IHPSG13_1P_512x64_c2_bm_bist.cdl] $build/6_final.cdl.new
file rename -force $build/6_final.cdl.new $build/6_final.cdl
