# Last slew misses on the routed database, by buffering, with the touched
# nets routed again incrementally (then eco_route.tcl in a session of its own)
#
# The pins whose slew exceeds ECO_MAX_SLEW ps at a corner, in either mode,
# get a buffer (ECO_SLEW_BUFFER) of their own on their net. The flow's corners read the slew of
# a long net's far pins lower than the sign-off's fast corner does: in
# tile-route-h net5651, a BUFx10 with 28 loads, read 319.1 ps at most in the
# flow and 330.1 ps at FF in the sign-off, where the limit is 320 ps.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_common.tcl
keep_port_holds
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) ne ""} {
    source $::env(WIRE_RC)
}

set eco_name $::env(ECO_NAME)
file delete -force $results/${eco_name}_placed.odb $results/${eco_name}_access.txt
read_spef $::env(STAGE_SPEF)
restore_constraints
report_stage ${eco_name}_in "routed"

if {![info exists ::env(ECO_MAX_SLEW)] || ![string is double -strict $::env(ECO_MAX_SLEW)]} {
    puts "slew: FAIL  ECO_MAX_SLEW is not set"
    exit 1
}
set limit $::env(ECO_MAX_SLEW)
if {![info exists ::env(ECO_SLEW_BUFFER)] || $::env(ECO_SLEW_BUFFER) eq ""} {
    puts "slew: FAIL  ECO_SLEW_BUFFER is not set"
    exit 1
}
# an instance by the name that the timer prints, whose brackets the
# database keeps escaped
proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# the pins over the limit, with the scan enables free so that shift counts
proc over_limit {} {
    lift_scan_cases
    set_max_transition $::limit [current_design]
    set text [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
    restore_constraints
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            puts "slew: FAIL  line not understood: $line"
            exit 1
        }
    }
    return [lsort -unique $pins]
}
set pins [over_limit]
puts "slew: [llength $pins] pins over $limit ps: [lrange $pins 0 9]"
if {![llength $pins]} {
    puts "slew: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $results/$eco_name.odb
    file copy -force $::env(STAGE_SPEF) $results/$eco_name.spef
    foreach copy [list $results/$eco_name.odb $results/$eco_name.spef] {
        file mtime $copy [clock seconds]
    }
    puts "slew: wrote $results/$eco_name.odb and $eco_name.spef"
    exit
}

# note every cell's master and every net's pins before the repair
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# One buffer on each such net takes its pins over the limit, placed at their
# centre (ECO_SLEW_PLACE loads) or midway between the net's driver and that
# centre (midway). The resizer's repair_design, tried first, judged the nets
# on its own wire estimate and left net5419 of tile-route-h, whose far pins
# the sign-off then read at 0.3225 ns. A buffer at the loads does nothing for
# a long net with one load: in top-route-l the second pass put 42 of them
# beside AND2 inputs 140 um from their BUFx2 drivers.
if {![info exists ::env(ECO_SLEW_PLACE)] || $::env(ECO_SLEW_PLACE) ni {loads midway}} {
    puts "slew: FAIL  ECO_SLEW_PLACE is not loads or midway"
    exit 1
}
proc driver_place {net} {
    set db_net [$::block findNet $net]
    if {$db_net eq "NULL"} {
        set db_net [$::block findNet [string map {[ \\[ ] \\]} $net]]
    }
    foreach term [$db_net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getLocation]
        }
    }
    foreach term [$db_net getBTerms] {
        set box [$term getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "slew: no driver on $net"
}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# Leave out a driver over the limit, since its loads' buffer mends it. Given
# to insert_buffer as a load, it moved onto the new net: in top-route-l the
# first slew pass left _00246_ undriven and slew_net_18928 with two drivers.
set by_net {}
set drivers 0
foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        incr drivers
        continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
puts "slew: $drivers driver pins over the limit left to their loads' buffers"
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {net loads} $by_net {
    set xs 0
    set ys 0
    foreach pin $loads {
        set inst [find_cell [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set x [expr {$xs / double([llength $loads]) / $dbu}]
    set y [expr {$ys / double([llength $loads]) / $dbu}]
    if {$::env(ECO_SLEW_PLACE) eq "midway"} {
        lassign [driver_place $net] driver_x driver_y
        set x [expr {($x + $driver_x / double($dbu)) / 2}]
        set y [expr {($y + $driver_y / double($dbu)) / 2}]
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $net] -load_pins $loads \
        -location [list $x $y] -buffer_name slew_buffer_$count -net_name slew_net_$count
    puts [format "slew: %s takes slew_buffer_%d for %d loads at %.2f %.2f um" $net $count [llength $loads] $x $y]
    incr count
}

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "slew: [llength $changed] cells added or resized"
if {![llength $changed]} {
    puts "slew: FAIL  the repair changed no cell, and [llength $pins] pins stay over $limit ps"
    exit 1
}

# drop the wires of every net on a changed cell and of every net whose pins changed
set touched {}
foreach inst $changed {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            dict set touched [[$pin getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "slew: $rerouted nets to route again: [dict keys $touched]"
global_connect
write_db $results/${eco_name}_placed.odb
puts "slew: wrote $results/${eco_name}_placed.odb"
