set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/fail_merger"}]
set slice_out [expr {[info exists ::env(SLICE_SIGNOFF)] ? $::env(SLICE_SIGNOFF) : "build/signoff/hash_slice"}]
set sdc_dir [expr {[info exists ::env(TOP_SDC_DIR)] ? $::env(TOP_SDC_DIR) : "constraints/fail_merger"}]

# liberty and parasitic corner names
set corners {
    slow {cells sg13g2_stdcell_slow_1p08V_125C srams slow_1p08V_125C parasitics slow_1p08V_125C}
    fast {cells sg13g2_stdcell_fast_1p32V_m40C srams fast_1p32V_m55C parasitics fast_1p32V_m40C}
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner (slow or fast)"
}
set names [dict get $corners $corner]
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set slice_cell hash_slice

proc readable {path} {
    if {![file readable $path]} {
        error "missing input: $path"
    }
    return $path
}

proc input {variable default} {
    return [readable [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]]
}

set top_netlist [input TOP_NETLIST $top_out/layout/final.v]
set slice_netlist [input SLICE_NETLIST $slice_out/layout/final.v]
set spef [dict get $names parasitics].spef
set top_spef [readable [input TOP_PARASITICS $top_out/parasitics]/$spef]
set slice_spef [readable [input SLICE_PARASITICS $slice_out/parasitics]/$spef]
set sdc [input TOP_SDC $sdc_dir/$mode.sdc]

# libraries and netlists; the scene below names its libraries
set libraries [list [dict get $names cells]]
read_liberty [readable $::env(PLATFORM_DIR)/lib/[dict get $names cells].lib]
foreach sram $srams {
    read_liberty [readable $::env(SRAM_DIR)/lib/${sram}_[dict get $names srams].lib]
    lappend libraries ${sram}_[dict get $names srams]
}

# the slice netlist is read last, so that its module replaces any stub of it in the top netlist
read_verilog $top_netlist
read_verilog $slice_netlist
link_design -no_black_boxes fail_merger

set slices [get_cells * -filter "ref_name == $slice_cell"]
if {[llength $slices] != 4} {
    error "expected four instances of $slice_cell in the top, found [llength $slices]"
}
set slice_names [lsort [lmap cell $slices {get_full_name $cell}]]

# parasitics
# The top's file and each slice copy's are appended under one name, which the
# scene then uses. Read under a corner instead, each file replaces the one
# before, and only the last slice copy was annotated.
set_mode $mode
read_spef -name flat $top_spef
foreach name $slice_names {
    read_spef -name flat -path $name $slice_spef
}
define_scene $corner -mode $mode -liberty $libraries -spef flat

# constraints with the built tree, read once the scene has its parasitics,
# since the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc -mode $mode $sdc

# Every driver whose net reaches another pin must have parasitics. Drivers
# left open, such as spare cells' outputs and the tree's dummy loads, have
# none to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/fail_merger"}]
file mkdir $annotation_dir
set channel [open $annotation_dir/flat_unannotated_${mode}_$corner.txt w]
puts -nonewline $channel $annotation
close $channel
set open_drivers 0
set missing {}
set listed [dict create unannotated 0 partial 0]
set counts [dict create]
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        dict set counts unannotated $count
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        dict set counts partial $count
        continue
    }
    # a driver's line starts with one space; under a partly annotated driver
    # the pins that lack parasitics follow with two
    if {![string match " *" $line] || [string match "  *" $line]} continue
    if {$section eq ""} {
        error "unparsed line in the annotation report: $line"
    }
    dict incr listed $section
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name is neither a pin nor a port"
    }
    set loaded 0
    if {$net ne "" && $net ne "NULL"} {
        set loaded [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
    }
    if {$loaded || $section eq "partial"} {
        lappend missing $name
    } else {
        incr open_drivers
    }
}
foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
        error "report_parasitic_annotation gave no count of $section drivers"
    }
    if {[dict get $counts $section] != [dict get $listed $section]} {
        error "[dict get $counts $section] $section drivers reported, [dict get $listed $section] listed"
    }
}
if {[llength $missing]} {
    error "[llength $missing] connected drivers have no parasitics or partial ones, first [lrange $missing 0 4]"
}
puts "parasitics: every connected driver annotated ($open_drivers open drivers without a net load)"
