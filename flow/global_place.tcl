# Global placement

source $::env(FLOW_DIR)/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# supplies of the placer's repair buffers
global_connect

# spare groups, ahead of the chains
source $::env(FLOW_DIR)/spares.tcl

# chains follow the placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# timing before any repair
source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -placement
report_stage 3_1_global
puts [format "global place: ss setup WNS %.1f ps, TNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]]

# CI gate
source $::env(FLOW_DIR)/gate.tcl

write_db $results/3_1_global.odb
puts "global place: wrote $results/3_1_global.odb"
