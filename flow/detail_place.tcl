# Repair and detailed placement

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Lift the case analysis on scan_en for the electrical repair. Held at 0,
# the net is skipped by buffer_ports and repair_design, and its one driver
# would see every SE pin of the tile.
unset_case_analysis [get_ports scan_en]

# buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# electrical repair, the scan_en tree included
repair_design
global_connect
puts "repair: [llength [$block getInsts]] instances after repair_design"

# restore the constraints
read_sdc $::env(FLOW_SDC)

# legalize
detailed_placement
optimize_mirroring

# setup repair at the slow corner
set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -repair_tns 100
global_connect
puts "repair: [llength [$block getInsts]] instances after repair_timing"

# legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose

# timing with the placed cells
source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -placement
report_stage 3_place

# cell count, area and threshold voltage mix
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "place: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $cells $area [expr {100 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts [format "place: ss setup WNS %.1f ps, TNS %.1f ps, ff hold WNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]

write_db $results/3_place.odb
puts "place: wrote $results/3_place.odb"
