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

# note every cell's master before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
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
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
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

# Route every signal net again from a fresh global route. Routed
# incrementally (only the nets on changed cells and the nets whose pins
# changed), the tile's first pass of run tile-eco-a read -69.6 ps of setup at
# SS against -64.8 ps after this full reroute in tile-route-h, and the second
# pass then stopped in repair_timing on RSZ-0074, a global route tree that
# reached one of three loads of a net that the first pass had buffered.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $results/reports/${eco_name}_congestion.rpt
puts "eco: wires of $rerouted nets dropped, every signal net to route"
global_connect

# Route in a session of its own (eco_route.tcl). Routed incrementally in this
# one, the tile's first ECO pass stopped on DRT-1231, with and without
# pin_access called again and with a site of padding around the placed
# cells; in a session of its own it stopped on the same pin.
write_db $results/${eco_name}_placed.odb
puts "eco: wrote $results/${eco_name}_placed.odb"
puts "eco: repair took [expr {[clock seconds] - $started}] s"
