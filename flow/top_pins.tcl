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

# Put each scan port that connects to a tile straight above that tile's
# pin, so scan_in[3:0] stand over u_tile0 and scan_out[3:0] over u_tile7.
# From the middle of the edge they took 300 um of wire, and the buffers on
# it cost top-route-j 137.7 ps of setup into u_tile0.
set tile_scan {}
foreach port [concat [bus scan_in 6] [bus scan_out 6]] {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq "sqrd_tile"} {
            lassign [$pin getAvgXY] found x
            if {!$found} {
                error "pins: no shape for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
            }
            place_row $port north [track [microns $x]] 1
            lappend tile_scan $port
            puts [format "pins: %s above %s/%s at %.3f um" $port [[$pin getInst] getName] [[$pin getMTerm] getName] [microns $x]]
        }
    }
}
if {[llength $tile_scan] != 8} {
    error "pins: [llength $tile_scan] scan ports reach a tile, 8 expected"
}

# the hclk chain beside the register block at the west end
place_row {scan_in[5] scan_out[5]} north [expr {$margin + 2 + [llength $fabric] * $step * $track_pitch}] $step

# compute reset, scan control and the clk chain east of the detector stream
set test {rst_n scan_en scan_mode scan_in[4] scan_out[4]}
place_row $test north [expr {$centre + (2 * $gap + 64) * $step * $track_pitch}] $step

puts "pins: [llength $estimator] west, [expr {[llength $fabric] + [llength $west_half] + 65 + [llength $test] + [llength $tile_scan] + 2}] north, step $step tracks"
