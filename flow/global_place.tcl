# Global placement

source $::env(FLOW_DIR)/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# supplies of the placer's repair buffers
global_connect

# chains follow the placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# CI gate
source $::env(FLOW_DIR)/gate.tcl

write_db $results/3_1_global.odb
puts "global place: wrote $results/3_1_global.odb"
