# Global routing and repair

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# a level's own wire RC, fitted on its routed wires
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) ne ""} {
    source $::env(WIRE_RC)
}
set reports $results/reports
file mkdir $reports

# routing layers and the share of each layer kept back for the detailed router
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Where CLOCK_NDR is 0, the clock tree's non-default rules come off before
# routing: on the tile, the incremental route after hold repair stopped on
# GRT-0183 (heap underflow) on a gated clock net that carried one.
if {[info exists ::env(CLOCK_NDR)] && !$::env(CLOCK_NDR)} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "global route: non-default rules taken off $cleared nets"
}

# route, stopping on any overflow
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_routed "global route"

# Repair on the routed wires. Each repair is followed by legalization and an
# incremental route of the nets that it touched.

# Lift the case analysis on the scan enables while repairing slew, because
# repair_design skips a net held constant and these nets reach every flop.
foreach port {scan_en scan_mode} {
    if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
    }
}
# Slew and capacitance are repaired here only where GRT_DESIGN_REPAIR is 1.
# On the tile, repair on the global-route wires ran for over 40 minutes in
# its incremental routing without ending; the tile's slew and capacitance are
# repaired on the extracted wires in the ECO stage instead.
if {$::env(GRT_DESIGN_REPAIR)} {
    repair_design
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$::env(GRT_DESIGN_REPAIR)} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
}

estimate_parasitics -global_routing
# Setup is repaired here only where GRT_SETUP_REPAIR is 1. It is trusted on
# the tile since the wire RC of run rc-corr-c puts the estimate within 10 ps
# of the routed slack on 169 of the 200 worst endpoints; with the platform's
# values the tile lost 37 ps from this estimate to its routed wires
# (tile-route-c: -66.8 ps here, -104.1 ps routed).
if {$::env(GRT_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_1_grt "repaired"

write_db $results/5_1_grt.odb
puts "global route: wrote $results/5_1_grt.odb"
