# Routing layers and global-route resources of the top, shared by the routing
# stage and the post-route repair.
proc set_top_route_resources {fifo_macro} {
    set block [ord::get_db_block]
    # Signals stay on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry only the
    # grid. The wires between the band and the centre all pass the 40 um strips
    # beside the inner fifo macros, so every layer keeps the same light
    # adjustment there rather than the heavier cut on Metal2 and Metal3.
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    foreach layer {Metal3 Metal5} {
        set_global_routing_layer_adjustment $layer 0.3
    }

    # The upright layers keep their full capacity in the strips beside the fifo
    # macros, where wires only run straight through and no pin needs access, and
    # lose 30% everywhere else. At 30% in the strips the wires between the drain
    # band and the centre filled them, and the clock spine was sent round the
    # southern slice, 4.5 mm instead of 280 um.
    set die [$block getDieArea]
    set strip_boxes {}
    set spine_x0 [$die xMax]
    set spine_x1 [$die xMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $fifo_macro} continue
        set box [$inst getBBox]
        lappend strip_boxes [list [$box yMin] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "hash_slice"} continue
        set box [$inst getBBox]
        if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
            set spine_x0 [expr {min($spine_x0, [$box xMax])}]
        } else {
            set spine_x1 [expr {max($spine_x1, [$box xMin])}]
        }
    }
    set strip_boxes [lsort -integer -index 0 $strip_boxes]
    set regions [list [list [$die xMin] [$die yMin] $spine_x0 [$die yMax]] \
        [list $spine_x1 [$die yMin] [$die xMax] [$die yMax]]]
    set y [$die yMin]
    foreach span $strip_boxes {
        lassign $span y0 y1
        if {$y0 > $y} {
            lappend regions [list $spine_x0 $y $spine_x1 $y0]
        }
        set y $y1
    }
    lappend regions [list $spine_x0 $y $spine_x1 [$die yMax]]
    foreach layer {Metal2 Metal4} {
        foreach region $regions {
            set_global_routing_region_adjustment [lmap value $region {ord::dbu_to_microns $value}] \
                -layer $layer -adjustment 0.3
        }
    }
}
