# Tile views for the top level

# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output. A routed tile is timed through its built
# tree, so the constraints are read with the tree in place.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/open.tcl
set corner [lindex $corners 0]

# parasitics: extracted once routed, else estimated from the placement
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name sqrd_tile_$corner -cell_name sqrd_tile $results/sqrd_tile_$corner.lib
puts "views: wrote $results/sqrd_tile_$corner.lib"

# abstract, once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/sqrd_tile.lef
    puts "views: wrote $results/sqrd_tile.lef"
}
