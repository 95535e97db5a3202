# Last clock slew misses on the routed database, by clock buffers, with the
# touched nets routed again incrementally (then eco_route.tcl in a session of
# its own)
#
# The register clock pins whose slew exceeds ECO_CLOCK_SLEW ps at the slow
# corner get a buffer (ECO_CLOCK_BUFFER) at their centre on each net. In
# top-route-k one tree wire buffer drove credit_return[0] and
# credit_return[5], two tile widths apart, and the sign-off read 123.8 ps at
# TT against the 60 ps limit.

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

foreach setting {ECO_CLOCK_SLEW ECO_CLOCK_BUFFER} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} {
        puts "clock slew: FAIL  $setting is not set"
        exit 1
    }
}
set limit $::env(ECO_CLOCK_SLEW)
set slow [lindex $corners 0]

# register clock pins over the limit, by net
sta::find_timing
set by_net {}
set over 0
set worst 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "clock slew: FAIL  no slew at [get_full_name $pin]"
        exit 1
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        puts [format "clock slew: %s at %.1f ps" [get_full_name $pin] $slew]
        incr over
    }
}
puts [format "clock slew: %d register clock pins over %s ps, worst %.1f ps" $over $limit $worst]
if {!$over} {
    puts "clock slew: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $results/$eco_name.odb
    file copy -force $::env(STAGE_SPEF) $results/$eco_name.spef
    foreach copy [list $results/$eco_name.odb $results/$eco_name.spef] {
        file mtime $copy [clock seconds]
    }
    puts "clock slew: wrote $results/$eco_name.odb and $eco_name.spef"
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

# one buffer on each net, at the centre of its pins over the limit
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {net loads} $by_net {
    set xs 0
    set ys 0
    foreach pin $loads {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$xs / [llength $loads] / $dbu}]
    set y [expr {$ys / [llength $loads] / $dbu}]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $net] -load_pins $loads \
        -location [list $x $y] -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
    puts [format "clock slew: %s takes clock_slew_buffer_%d for %d loads at %.2f %.2f um" $net $count [llength $loads] $x $y]
    incr count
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
puts "clock slew: [llength $changed] cells added"

# judge the buffers with the new nets unwired
restore_constraints
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "clock slew: %s setup %.1f ps, hold %.1f ps after the buffers" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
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
puts "clock slew: wires of $rerouted nets dropped, [dict size $touched] nets to route"
global_connect
write_db $results/${eco_name}_placed.odb
puts "clock slew: wrote $results/${eco_name}_placed.odb"
