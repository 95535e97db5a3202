# Top pins

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

source $::env(FLOW_DIR)/pin_rows.tcl
set step $::env(PIN_STEP)

# estimator stream on the west edge, above the SRAM columns
set sram_top [expr {$tile_y + $tile_height}]
set estimator [concat est_valid est_last est_ready [bus est_data 128]]
set first [expr {($sram_top + $die_height) / 2 - $step * $track_pitch * ([llength $estimator] - 1) / 2}]
place_row $estimator west $first $step

# AHB-Lite, interrupt and the fabric clock and reset at the west end of the north edge
set fabric [concat HCLK HRESETn HSEL [bus HADDR 12] [bus HTRANS 2] HWRITE [bus HSIZE 3] [bus HBURST 3] \
    [bus HPROT 4] [bus HWDATA 32] HREADY [bus HRDATA 32] HREADYOUT HRESP irq]
place_row $fabric north [expr {$margin + 2}] $step

# The compute clock enters above the middle of the tile row, where the root
# of the tiles' clock tree stands.
place_row clk north [track [expr {$tile_x + (8 * $tile_pitch - ($tile_pitch - $tile_width)) / 2}]] 1

# detector stream in the middle of the north edge
set centre [track [expr {$die_width / 2}]]
set gap 4
set west_half [concat det_valid det_last det_ready [bus det_data 64]]
place_row [lreverse $west_half] north [expr {$centre - $gap * $step * $track_pitch}] -$step
place_row [lrange [bus det_data 128] 64 end] north [expr {$centre + $gap * $step * $track_pitch}] $step

# compute reset and scan east of the detector stream
set test [concat rst_n scan_en scan_mode [bus scan_in 6] [bus scan_out 6]]
place_row $test north [expr {$centre + (2 * $gap + 64) * $step * $track_pitch}] $step

puts "pins: [llength $estimator] west, [expr {[llength $fabric] + [llength $west_half] + 65 + [llength $test]}] north, step $step tracks"
