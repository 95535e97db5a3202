# Timing ECO on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# HOLD_PORTS names inputs whose hold check the functional constraints drop
# but another mode keeps: at the top, scan_mode bypasses the reset
# synchronizer, so the shift constraints time rst_n into its first stage with
# a minimum input delay of 0, while the functional ones treat it as
# asynchronous. The repair gets their hold checks back.
proc keep_port_holds {} {
    if {[info exists ::env(HOLD_PORTS)]} {
        foreach port $::env(HOLD_PORTS) {
            unset_path_exceptions -hold -from [get_ports $port]
        }
    }
}
keep_port_holds

# time the routed wires from the route stage's extraction
read_spef $::env(STAGE_SPEF)
report_stage 5_3_routed "routed"

set misses 0
foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        incr misses
    }
}
if {!$misses} {
    puts "eco: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $results/5_3_eco.odb
    puts "eco: wrote $results/5_3_eco.odb"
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
foreach port {scan_en scan_mode} {
    if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
    }
}
repair_design -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(FLOW_SDC)
keep_port_holds
set_propagated_clock [all_clocks]

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Lock every cell that the repair left alone, so that legalization moves only
# new and resized cells and the routed neighbours stay where they are.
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
puts "eco: [llength $changed] cells added or resized"

# Drop the wires of every net on a changed cell and of every net whose pins
# changed, since their old wires no longer reach the pins.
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
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "eco: $rerouted nets to route again"
global_connect

detailed_route -output_drc $results/reports/5_3_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $results/5_3_eco.odb
puts "eco: wrote $results/5_3_eco.odb"

# Time the result on fresh extraction, after the database is written,
# because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_3_eco "eco"
