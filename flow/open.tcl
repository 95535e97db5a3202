# Design setup for every OpenROAD stage

set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)

# slow and fast corners, or the one corner that a view is written for
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
    # early views of hardened blocks, whose main views have late arcs only
    set early [string toupper $corner]_EARLY_LIBS
    if {[info exists ::env($early)]} {
        foreach lib $::env($early) {
            read_liberty -corner $corner -min $lib
        }
    }
}
source $platform/liberty_suppressions.tcl

# design from the previous stage
set start $::env(STAGE_INPUT)
if {[file extension $start] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lef [split [string trim $::env(MACRO_LEFS)]] {
        read_lef $lef
    }
    read_verilog $start
    link_design $::env(DESIGN)
} else {
    read_db $start
}
set_dont_use $::env(DONT_USE_CELLS)
puts "open: $::env(DESIGN) from $start, [llength [[ord::get_db_block] getInsts]] instances"

# Make an SDC query that matches nothing an error, since OpenSTA only warns
# and the constraint would silently cover nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::loose_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

# constraints and wire parasitics
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
