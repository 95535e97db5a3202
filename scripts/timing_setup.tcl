# Timing session for the own checks

# Each session holds one corner and one view of the design:
#   tile   the tile alone, from its netlist and parasitics
#   flat   the top with every tile as its netlist and parasitics
#   model  the top with every tile as its Liberty model
set view $::env(VIEW)
set corner $::env(CORNER)
set tag $::env(TAG)

proc need {path} {
    global tag
    if {![file readable $path]} {
        puts "$tag: FAIL  cannot read $path"
        exit 1
    }
    return $path
}

# cell libraries of the corner
set libraries [split [string trim $::env([string toupper $corner]_LIBS)]]
if {![llength $libraries]} {
    puts "$tag: FAIL  no cell libraries for corner $corner"
    exit 1
}
foreach library $libraries {
    read_liberty [need $library]
}
if {$view ne "tile"} {
    read_liberty [need $::env(RAM_LIB)]
}
if {$view eq "model"} {
    read_liberty [need $::env(TILE_LIB)]
}

# netlists
if {$view ne "model"} {
    read_verilog [need $::env(TILE_NETLIST)]
}
if {$view eq "tile"} {
    link_design sqrd_tile
} else {
    read_verilog [need $::env(TOP_NETLIST)]
    link_design sqrd_top
}
set tiles {}
foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "sqrd_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort $tiles]
if {$view ne "tile" && [llength $tiles] != 8} {
    puts "$tag: FAIL  [llength $tiles] tile instances in the top, not 8"
    exit 1
}
puts "$tag: $view view at $corner, [llength [get_cells -hierarchical *]] instances"

# extracted parasitics, the tile's once for each instance in the flat view
if {$view eq "tile"} {
    read_spef [need $::env(TILE_SPEF)]
} else {
    read_spef [need $::env(TOP_SPEF)]
}
if {$view eq "flat"} {
    foreach instance $tiles {
        read_spef -path $instance [need $::env(TILE_SPEF)]
    }
}

# The constraints are read before the clocks are propagated, so that every
# port budget counts from the ideal clock edge and is the same in the flat
# and the model views.
if {$view eq "tile"} {
    read_sdc [need constraints/sqrd_tile_func.sdc]
} else {
    read_sdc [need constraints/sqrd_top_func.sdc]
}
set_propagated_clock [all_clocks]
