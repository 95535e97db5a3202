# Repair and detailed placement

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the ports. buffer_ports skips scan_en, which the SDC holds by case
# analysis, so that one gets its buffer by hand.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

# electrical repair
repair_design
global_connect
puts "repair: [llength [$block getInsts]] instances after repair_design"

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# timing with the placed cells
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "place: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

write_db $results/3_place.odb
puts "place: wrote $results/3_place.odb"
