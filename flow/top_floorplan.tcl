# Top floorplan

source $::env(FLOW_DIR)/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# swap in scan flops for the top's own registers
source $::env(FLOW_DIR)/scan_swap.tcl

# Free the scan outputs that are still tied off. Placement stitches their
# chains, and a buffer left between a tie and such a port would keep a tie
# cell with no load.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {![string match scan_out* [$port getName]] || $net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        set driver [$pin getInst]
        if {[$pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            set tied [lsearch -glob [lmap load [$input getITerms] {[[$load getInst] getMaster] getName}] TIE*]
            if {$tied >= 0} {
                $port disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                puts "floorplan: [$port getName] freed for stitching"
            }
            break
        }
    }
}

# Give every constant load a tie cell of its own. Synthesis leaves one tie
# of each kind, whose wires would span the die (HRESP missed its slew limit).
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Round up to a multiple of the step. Tile origins sit on 0.432 um in x and
# 2.16 um in y, where the tile's own tracks and rows meet the top's.
proc snap {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

# macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sqrd_tile { lappend tiles $inst }
        fakeram_256x128 { lappend srams $inst }
    }
}
set tile_master [$db findMaster sqrd_tile]
set sram_master [$db findMaster fakeram_256x128]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
puts [format "floorplan: %d tiles of %.2f x %.2f um, %d SRAMs of %.2f x %.2f um" \
    [llength $tiles] $tile_width $tile_height [llength $srams] $sram_width $sram_height]

# Order the tiles along the chain: the first takes its chain from top logic,
# and each next one from the previous tile's chain_out_valid.
proc chain_load {inst} {
    set net [[$inst findITerm chain_out_valid] getNet]
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "chain_in_valid" && [[[$pin getInst] getMaster] getName] eq "sqrd_tile"} {
            return [$pin getInst]
        }
    }
    return ""
}
set loads {}
foreach tile $tiles {
    set next [chain_load $tile]
    if {$next ne ""} {
        lappend loads $next
    }
}
foreach tile $tiles {
    if {$tile ni $loads} {
        set first $tile
    }
}
set ordered [list $first]
while {[llength $ordered] < [llength $tiles]} {
    lappend ordered [chain_load [lindex $ordered end]]
}
puts "floorplan: chain order [lmap tile $ordered {$tile getName}]"

# Outline. West of the tiles stand four SRAM columns of two, as two facing
# pairs with a feeder channel between the columns of each pair. A strip along
# the north edge holds the merge and the register block.
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set tile_pitch [snap [expr {$tile_width + $::env(TILE_CHANNEL)}] 0.432]
set feed_channel $::env(FEED_CHANNEL)
set pair_width [expr {2 * $sram_width + $feed_channel}]
set sram_region [expr {2 * $pair_width + $::env(PAIR_GAP)}]
set tile_x [snap [expr {$margin + $sram_region + $::env(SRAM_GAP)}] 0.432]
set tile_y $margin
set width [snap [expr {$tile_x + 8 * $tile_pitch - ($tile_pitch - $tile_width) + $margin}] 0.432]
set height [snap [expr {$tile_y + $tile_height + $::env(NORTH_STRIP) + $margin}] 2.16]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "floorplan: die %.2f x %.2f um, tile pitch %.3f um (channel %.3f um)" \
    $width $height $tile_pitch [expr {$tile_pitch - $tile_width}]]
source $platform/openRoad/make_tracks.tcl

# tiles in one row along the south edge, all R0
set index 0
foreach tile $ordered {
    $tile setOrient R0
    $tile setLocation [dbu [expr {$tile_x + $index * $tile_pitch}]] [dbu $tile_y]
    $tile setPlacementStatus FIRM
    incr index
}

# SRAMs: each pair has its west column mirrored, so both columns' pins face
# the feeder channel between them
set column_x [list $margin [expr {$margin + $sram_width + $feed_channel}]]
lappend column_x [expr {$margin + $pair_width + $::env(PAIR_GAP)}]
lappend column_x [expr {[lindex $column_x 2] + $sram_width + $feed_channel}]
set sram_gap [expr {$tile_height - 2 * $sram_height}]
set slot 0
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set column [expr {$slot / 2}]
    set x [snap [lindex $column_x $column] 0.054]
    set y [snap [expr {$tile_y + ($slot % 2) * ($sram_height + $sram_gap)}] 2.16]
    $sram setOrient [expr {$column % 2 ? "R0" : "MY"}]
    $sram setLocation [dbu $x] [dbu $y]
    $sram setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" [$sram getName] $x $y [$sram getOrient]]
    incr slot
}

# pins
source $::env(FLOW_DIR)/top_pins.tcl

# Hold the merge's result registers in a region in the north strip, under
# the detector pins. Left free, the placer puts them next to their tiles,
# which leaves the OR along the row and the output buffer's mux for one
# cycle, while the path from the tile has most of its cycle to spare.
# The detailed placer keeps every cell outside the group out of the region,
# so the region stops RESULT_REGION_GAP um below the north edge, where the
# detector pins' buffers and the repair buffers can stand. With the region up
# to the edge they stood below it, and scan_en reached the detector
# registers at up to 362 ps of slew.
set results_width $::env(RESULT_REGION_WIDTH)
set results_height $::env(RESULT_REGION_HEIGHT)
set results_x [expr {$width / 2 - $results_width / 2}]
set results_y [expr {$height - $margin - $::env(RESULT_REGION_GAP) - $results_height}]
set region [odb::dbRegion_create $block merge_results]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $results_x] [dbu $results_y] \
    [dbu [expr {$results_x + $results_width}]] [dbu [expr {$results_y + $results_height}]]
set group [odb::dbGroup_create $region merge_results]
set result_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_merge.result_*} [$inst getName]]} {
        $group addInst $inst
        lappend result_flops $inst
    }
}
set expected [expr {[llength $tiles] * 129}]
if {[llength $result_flops] != $expected} {
    error "floorplan: [llength $result_flops] merge result registers found, $expected expected"
}

# Add the registers' fan-out up to the next registers: the OR tree, the
# output buffer's muxes and its registers. Left outside, they were drawn east
# of the region by the four east tiles, and their wires and the clk scan
# chain crossed its east edge where the east tiles' words enter it
# (top-route-j stopped there on 120 overflows).
set nets {}
foreach inst $result_flops {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
}
set behind 0
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        $group addInst $inst
        incr behind
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts [format "floorplan: %d result registers and %d cells behind them in %.1f x %.1f um at %.1f %.1f" \
    [llength $result_flops] $behind $results_width $results_height $results_x $results_y]

# Cut rows under the macros and a halo around them, then tap the rest. The
# halo leaves the channels between tiles free of cells.
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# the macros must not move from here on
foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus LOCKED
}

source $::env(FLOW_DIR)/top_pdn.tcl

# utilization of the free core
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: top cells %.1f um2 in %.1f um2 outside the macros, %.1f%%" \
    $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

write_db $results/2_floorplan.odb
puts "floorplan: wrote $results/2_floorplan.odb"
