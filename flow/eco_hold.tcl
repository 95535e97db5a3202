# Last hold misses on the routed database, by delay buffers, with the touched
# nets routed again incrementally (then eco_route.tcl in a session of its own)
#
# Each endpoint whose hold slack at the fast corner is under ECO_HOLD_MARGIN
# ps gets a buffer (ECO_HOLD_BUFFER) of its own in front of it. In
# top-route-k the swap stage left -0.7 ps at FF on the SRAM write data, where
# every cell of the paths was at R already.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_common.tcl
keep_port_holds

set eco_name $::env(ECO_NAME)
file delete -force $results/${eco_name}_placed.odb $results/${eco_name}_access.txt
read_spef $::env(STAGE_SPEF)
restore_constraints
report_stage ${eco_name}_in "routed"

foreach setting {ECO_HOLD_MARGIN ECO_HOLD_BUFFER ECO_HOLD_LIMIT ECO_HOLD_ROUNDS} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} {
        puts "hold: FAIL  $setting is not set"
        exit 1
    }
}
set margin $::env(ECO_HOLD_MARGIN)
set fast [lindex $corners end]
set slow [lindex $corners 0]

# endpoints under the margin at the fast corner, worst first
proc hold_misses {} {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes $::fast -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $::margin -sort_by_slack] {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $found
}
set misses [hold_misses]
puts "hold: [llength $misses] endpoints under $margin ps at $fast"
if {![llength $misses]} {
    puts "hold: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $results/$eco_name.odb
    file copy -force $::env(STAGE_SPEF) $results/$eco_name.spef
    foreach copy [list $results/$eco_name.odb $results/$eco_name.spef] {
        file mtime $copy [clock seconds]
    }
    puts "hold: wrote $results/$eco_name.odb and $eco_name.spef"
    exit
}
if {[llength $misses] > $::env(ECO_HOLD_LIMIT)} {
    puts "hold: FAIL  [llength $misses] endpoints to buffer, more than ECO_HOLD_LIMIT $::env(ECO_HOLD_LIMIT)"
    exit 1
}
set setup_before [sta::worst_slack_scene [sta::find_scene $slow] max]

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

# Put each buffer at its endpoint, so that it drives a short wire and the
# driver's wire stays as routed. A buffer takes a load off its driver, which
# then reaches the net's other loads sooner, so the misses are found again
# after each round. In top-route-k one round left -0.6 ps at an SRAM input
# whose write data register also drives a buffered input of another SRAM.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set count 0
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS) && [llength $misses]} {incr round} {
    foreach miss $misses {
        lassign $miss name slack
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] \
            -location [list $x $y] -buffer_name hold_buffer_$count -net_name hold_net_$count
        puts [format "hold: round %d, %s at %.1f ps takes hold_buffer_%d at %.2f %.2f um" $round $name $slack $count $x $y]
        incr count
    }
    restore_constraints
    set misses [hold_misses]
    puts "hold: [llength $misses] endpoints under $margin ps at $fast after round $round"
}
if {$count > $::env(ECO_HOLD_LIMIT)} {
    puts "hold: FAIL  $count buffers, more than ECO_HOLD_LIMIT $::env(ECO_HOLD_LIMIT)"
    exit 1
}

# only new cells move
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
puts "hold: [llength $changed] cells added"

# judge the buffers with the new nets unwired
restore_constraints
set setup_after [sta::worst_slack_scene [sta::find_scene $slow] max]
puts [format "hold: %s setup %.1f ps before, %.1f ps after the buffers" $slow \
    [expr {1e12 * $setup_before}] [expr {1e12 * $setup_after}]]
if {$setup_after < 0 && $setup_after < $setup_before} {
    puts "hold: FAIL  the buffers cost setup"
    exit 1
}

# drop the wires of every net on a new cell and of every net whose pins changed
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
puts "hold: wires of $rerouted nets dropped, [dict size $touched] nets to route"
global_connect
write_db $results/${eco_name}_placed.odb
puts "hold: wrote $results/${eco_name}_placed.odb"
