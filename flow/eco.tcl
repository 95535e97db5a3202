# Timing ECO on the routed database
#
# The stage runs twice, as 5_3_eco and 5_4_eco, each in a session of its own.
# The resizer gives the nets that it makes no wire parasitics of their own, so
# a pass judges its new buffers as if they had no wires; the second pass times
# the first one's result on fresh extraction and repairs what that shows. In
# top-route-b a single pass left a buffer with 101 scan enable loads at
# 0.369 ns and two SRAM write data holds at -15.7 ps that it took to be met.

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
set name $::env(ECO_NAME)
read_spef $::env(STAGE_SPEF)
report_stage ${name}_in "routed"

# Count slew and capacitance misses in shift mode, with the case analysis on
# the scan enables lifted, since the functional constraints hold them
# constant and a constant net has no slew to check.
proc restore_constraints {} {
    read_sdc $::env(FLOW_SDC)
    keep_port_holds
    set_propagated_clock [all_clocks]
}
proc lift_scan_cases {} {
    foreach port {scan_en scan_mode} {
        if {[llength [get_ports -quiet $port]]} {
            unset_case_analysis [get_ports $port]
        }
    }
}
proc shift_electrical_misses {} {
    lift_scan_cases
    set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; sta::redirect_string_end]
    restore_constraints
    return [regexp -all {VIOLATED} $text]
}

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
    file copy -force $::env(STAGE_INPUT) $results/$name.odb
    file copy -force $::env(STAGE_SPEF) $results/$name.spef
    puts "eco: wrote $results/$name.odb and $name.spef"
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
lift_scan_cases
repair_design -slew_margin $::env(SLEW_MARGIN)
restore_constraints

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

write_db $results/$name.odb
puts "eco: wrote $results/$name.odb"

# Extract after the database is written, because extraction drops the
# router's patches. The timing is read back from the written parasitics:
# timed straight after extraction in the same session, the route stage of
# top-route-b read +107.5 ps of setup at SS where its SPEF read back gives
# +7.4 ps and the sign-off run -0.11 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$name.spef
read_spef $results/$name.spef
report_stage $name "eco"
puts "eco: [shift_electrical_misses] slew or capacitance misses left with the scan enables free"
