# Detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# route inside the global guides
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $results/maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# count what the router left
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set file [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "route: $markers violations left by the router"

# ASAP7 states no antenna rule, so this is expected to find nothing.
set antennas [check_antennas -report_file $reports/5_2_antennas.txt]
puts "route: $antennas antenna violations"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "route: $unrouted signal nets without wires"

write_db $results/5_2_route.odb
puts "route: wrote $results/5_2_route.odb"

# Extract for the ECO stage only after the database is written, because
# extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
# time on the parasitics read back, as the ECO stage explains
read_spef $results/5_2_route.spef
# Read the constraints again on the parasitics, since the port budgets'
# reference pin is picked from the clock arrivals when the SDC is read.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage 5_2_route "route"
