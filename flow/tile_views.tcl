# Tile views for the top level

# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output.
source $::env(FLOW_DIR)/open.tcl
set corner [lindex $corners 0]

# parasitics: extracted once routed, else estimated from the placement
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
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
