# Timing ECO on the routed database
#
# The stage runs twice, as 5_3_eco and 5_4_eco, each in a session of its own.
# The resizer gives the nets that it makes no wire parasitics of their own, so
# a pass judges its new buffers as if they had no wires; the second pass times
# the first one's result on fresh extraction and repairs what that shows. In
# top-route-b a single pass left a buffer with 101 scan enable loads at
# 0.369 ns and two SRAM write data holds at -15.7 ps that it took to be met.

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_common.tcl
keep_port_holds

# a level's own wire RC, for the wires of the nets that the repair makes
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) ne ""} {
    source $::env(WIRE_RC)
}


# Time the routed wires from the route stage's extraction. The constraints
# are read again on them, since the SDC picks the port budgets' reference pin
# from the clock arrivals as it is read.
set eco_name $::env(ECO_NAME)
file delete -force $results/${eco_name}_placed.odb $results/${eco_name}_access.txt
read_spef $::env(STAGE_SPEF)
restore_constraints
report_stage ${eco_name}_in "routed"

set misses 0
foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        incr misses
    }
}
set electrical [shift_electrical_misses]
puts "eco: $electrical slew or capacitance misses with the scan enables free"
if {!$misses && !$electrical} {
    puts "eco: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $results/$eco_name.odb
    file copy -force $::env(STAGE_SPEF) $results/$eco_name.spef
    # file copy keeps the input's date, which would leave the copies older
    # than their stamps and run the stage again at every make
    foreach copy [list $results/$eco_name.odb $results/$eco_name.spef] {
        file mtime $copy [clock seconds]
    }
    puts "eco: wrote $results/$eco_name.odb and $eco_name.spef"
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

# repair on the extracted wires
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Lift the case analysis on the scan enables while repairing slew, because
# repair_design skips a net held constant and these nets reach every flop.
#
# ECO_MAX_FANOUT caps the fanout that the repair leaves. On the top of the
# top-test rebuild, the repair on the scan enable nets of the merge judged its
# new buffers' nets without wires and each pass left more misses than it
# found (81, then 165 pins over 0.32 ns once routed); a cap of 20 split the
# 104 nets over it with 295 buffers.
if {[info exists ::env(ECO_MAX_FANOUT)] && $::env(ECO_MAX_FANOUT) ne ""} {
    set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
}
lift_scan_cases
repair_design -slew_margin $::env(SLEW_MARGIN) {*}[expr {[info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne "" ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : {}}]
restore_constraints

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Lock every cell that the repair left alone, so that legalization moves only
# new and resized cells and the routed neighbours stay where they are.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

# time the repair as it judged itself, before routing
report_stage ${eco_name}_repaired "repaired"

# Drop the wires of every net on a changed cell and of every net whose pins
# changed, since their old wires no longer reach the pins. Every other net
# keeps its wire.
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
set routes 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        incr routes
    }
}
puts "eco: wires of $rerouted nets dropped, $routes nets to route"
global_connect

# Route in a session of its own (eco_route.tcl), which notes a pin that
# stops the router on DRT-1231 and routes again with that cell's nets
# unwired as well.
write_db $results/${eco_name}_placed.odb
puts "eco: wrote $results/${eco_name}_placed.odb"
puts "eco: repair took [expr {[clock seconds] - $started}] s"
