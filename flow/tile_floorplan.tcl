# Tile floorplan

source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# swap in scan flops first, since the outline is sized from the scan netlist
source $::env(FLOW_DIR)/scan_swap.tcl

# measure the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization $::env(CORE_UTILIZATION)
set margin $::env(CORE_MARGIN)
puts [format "floorplan: scan netlist cell area %.1f um2" $cell_area]

# Size the core for the scan netlist and the spare groups together. The
# group count follows the core's size, so the two are solved in turn.
# Solve (width - 2 margin) (2 width - 2 margin) = core area, then round the
# width up to 0.54 um, so that the height (twice the width) is a whole number
# of row pairs and the core keeps whole sites.
source $::env(FLOW_DIR)/spare_plan.tcl
set spare_area 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $spare_area) / $utilization}]
    set width [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))) / 4}]
    set width [expr {0.54 * ceil($width / 0.54 - 1e-9)}]
    set height [expr {2 * $width}]
    lassign [spare_grid [expr {$width - 2 * $margin}] [expr {$height - 2 * $margin}]] columns rows
    set spare_area [expr {$columns * $rows * [spare_group_area]}]
}
puts [format "floorplan: %d spare groups (%d x %d), %.1f um2" [expr {$columns * $rows}] $columns $rows $spare_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "floorplan: die %.2f x %.2f um, core %.1f um2, start utilization %.1f%% with the spares" \
    $width $height $core_area [expr {100 * ($cell_area + $spare_area) / $core_area}]]

# routing tracks
source $platform/openRoad/make_tracks.tcl

# pins, taps, grid
source $::env(FLOW_DIR)/tile_pins.tcl

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

source $::env(FLOW_DIR)/tile_pdn.tcl

write_db $results/2_floorplan.odb
puts "floorplan: wrote $results/2_floorplan.odb"
