# Tile pins

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

source $::env(FLOW_DIR)/pin_rows.tcl

# chain, centred at mid-height, same tracks on both edges
set chain_step $::env(CHAIN_PIN_STEP)
set chain_in [concat chain_in_valid chain_in_sop [bus chain_in_hop 3] [bus chain_in_data 128]]
set chain_out [concat chain_out_valid chain_out_sop [bus chain_out_hop 3] [bus chain_out_data 128]]
set chain_bottom [expr {$die_height / 2 - $chain_step * $track_pitch * ([llength $chain_in] - 1) / 2}]
place_row $chain_in west $chain_bottom $chain_step
place_row $chain_out east $chain_bottom $chain_step

# north edge: clock in the centre, result port on either side of it
set north_step $::env(NORTH_PIN_STEP)
set north_gap 4
set centre [track [expr {$die_width / 2}]]
place_row clk north $centre 1
set left [concat res_valid res_last res_ready [bus res_data 64]]
place_row [lreverse $left] north [expr {$centre - $north_gap * $north_step * $track_pitch}] -$north_step
set right [lrange [bus res_data 128] 64 end]
place_row $right north [expr {$centre + $north_gap * $north_step * $track_pitch}] $north_step

# reset and scan at the ends of the north edge
set west_end [expr {$centre - ($north_gap + [llength $left] + 2) * $north_step * $track_pitch}]
place_row [lreverse [concat rst_n scan_en [bus scan_in 4]]] north $west_end -$north_step
set east_end [expr {$centre + ($north_gap + [llength $right] + 2) * $north_step * $track_pitch}]
place_row [bus scan_out 4] north $east_end $north_step

puts "pins: [llength $chain_in] chain pins a side, step $chain_step tracks; north step $north_step tracks"
