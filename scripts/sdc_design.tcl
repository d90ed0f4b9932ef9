set level $::env(SDC_LEVEL)
set corner $::env(SDC_CORNER)

proc readable {path} {
    if {![file readable $path]} {
        error "missing input: $path"
    }
    return $path
}

# liberty names by corner
set corner_cells {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_srams {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}
if {![dict exists $corner_cells $corner]} {
    error "unknown corner $corner (slow or fast)"
}

# each level's macros, the slice by the timing model of its routed layout
switch $level {
    hash_slice {
        set srams RM_IHPSG13_1P_512x64_c2_bm_bist
        set blocks {}
    }
    fail_merger {
        set srams RM_IHPSG13_2P_512x32_c2_bm_bist
        set blocks [list [readable $::env(SDC_SLICE_LIB)]]
    }
    default {
        error "unknown level $level (hash_slice or fail_merger)"
    }
}
set netlist [readable $::env(SDC_NETLIST)]
set parasitics [readable $::env(SDC_PARASITICS)]

read_liberty [readable $::env(PLATFORM_DIR)/lib/[dict get $corner_cells $corner].lib]
foreach sram $srams {
    read_liberty [readable $::env(SRAM_DIR)/lib/${sram}_[dict get $corner_srams $corner].lib]
}
foreach block $blocks {
    read_liberty $block
}
read_verilog $netlist
link_design -no_black_boxes $level
read_spef $parasitics

# The project's constraints propagate the clocks, and count the port budgets from the tree's arrivals, only once
# the tree is built.
set ::clock_tree_built 1
