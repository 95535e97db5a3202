# Detailed routing of the ECO's changes, in a fresh session on the database
# that eco.tcl wrote with the changed nets' wires dropped, then extraction

set ::clock_tree_built 1
set eco_name $::env(ECO_NAME)
set placed $::env(RESULTS)/${eco_name}_placed.odb
if {![file exists $placed]} {
    puts "eco route: nothing to route, eco.tcl wrote $eco_name.odb itself"
    exit
}
set ::env(STAGE_INPUT) $placed
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
keep_port_holds

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $results/reports/${eco_name}_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco route: $unrouted signal nets without wires"

write_db $results/$eco_name.odb
puts "eco route: wrote $results/$eco_name.odb"
file delete $placed

# Extract after the database is written, because extraction drops the
# router's patches. The timing is read back from the written parasitics:
# timed straight after extraction in the same session, the route stage of
# top-route-b read +107.5 ps of setup at SS where its SPEF read back gives
# +7.4 ps and the sign-off run -0.11 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$eco_name.spef
read_spef $results/$eco_name.spef
restore_constraints
report_stage $eco_name "eco"
puts "eco: [shift_electrical_misses] slew or capacitance misses left with the scan enables free"
