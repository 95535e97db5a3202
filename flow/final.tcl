# Fill, final database, netlist and parasitics

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill the gaps with filler cells only. Decap cells carry first-metal shapes
# that can break spacing to wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
puts "final: $fillers filler cells"

# Rename every net that shares its name with an instance. The SPEF name map
# then holds the name twice, and sign-off found no parasitics for 61 such
# clock_pad nets of the top's padding buffers in top-signoff-d.
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

# Write the database and the DEF before extraction, because extraction drops
# the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/6_final.v
puts "final: wrote $results/6_final.odb, 6_final.def and 6_final.v"

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
puts "final: wrote $results/6_final.spef"
# time on the parasitics read back, as the ECO stage explains
read_spef $results/6_final.spef
# Read the constraints again on the parasitics, since the port budgets'
# reference pin is picked from the clock arrivals when the SDC is read.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage 6_final "final"
