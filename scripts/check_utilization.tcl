# Utilization at each level

set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "utilization: pass  $message"
    } else {
        puts "utilization: FAIL  $message"
        incr failures
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Sum the areas of one database in um2: core, macros, standard cells
# without taps and fillers, taps and fillers.
proc areas {path} {
    if {![file readable $path]} {
        puts "utilization: FAIL  cannot read $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set result [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] \
        macros 0.0 cells 0.0 taps 0.0 fill 0.0 count 0 unplaced 0 spares 0 spare_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -glob [$master getType] {
            BLOCK* { dict set result macros [expr {[dict get $result macros] + $area}] }
            CORE_WELLTAP { dict set result taps [expr {[dict get $result taps] + $area}] }
            CORE_SPACER { dict set result fill [expr {[dict get $result fill] + $area}] }
            default {
                dict set result cells [expr {[dict get $result cells] + $area}]
                dict incr result count
                if {[string match spare_* [$inst getName]]} {
                    dict set result spare_area [expr {[dict get $result spare_area] + $area}]
                    dict incr result spares
                }
            }
        }
        if {![$inst isPlaced]} {
            dict incr result unplaced
        }
    }
    odb::dbDatabase_destroy $db
    if {[dict get $result core] <= 0 || [dict get $result count] == 0} {
        puts "utilization: FAIL  $path has no core area or no standard cell"
        exit 1
    }
    return $result
}

# Starting utilization of the tile: the scan netlist on its floorplan, before
# any repair buffer, and the spare cells, which are placed later.
set floorplan [setting TILE_FLOORPLAN_DB build/sqrd_tile/2_floorplan.odb]
set tile_db [setting TILE_DB build/sqrd_tile/6_final.odb]
puts "utilization: tile floorplan $floorplan"
puts "utilization: tile database $tile_db"
set start [areas $floorplan]
set tile [areas $tile_db]
set start_share [expr {100 * ([dict get $start cells] + [dict get $tile spare_area]) / [dict get $start core]}]
puts [format "utilization: tile start %.1f um2 of cells and %.1f um2 of spares in %.1f um2 of core" \
    [dict get $start cells] [dict get $tile spare_area] [dict get $start core]]
check {$start_share > 55.0 && $start_share <= 58.5} [format "tile starting utilization %.1f%% is within 55%% to 58.5%%" $start_share]
check {[dict get $tile spares] > 0} "the tile holds spare cells"

# final tile
check {[dict get $tile unplaced] == 0} "every tile instance is placed ([dict get $tile unplaced] unplaced)"
set tile_share [expr {100 * [dict get $tile cells] / [dict get $tile core]}]
set tile_with_taps [expr {100 * ([dict get $tile cells] + [dict get $tile taps]) / [dict get $tile core]}]
puts [format "utilization: tile at %s %.1f%% (%.1f um2 of %.1f um2), %.1f%% with taps, %d cells, %+.1f points from the start" \
    [file rootname [file tail $tile_db]] $tile_share [dict get $tile cells] [dict get $tile core] $tile_with_taps [dict get $tile count] [expr {$tile_share - $start_share}]]

# Final top. Its free area is the core less the tiles and SRAMs.
set top_db [setting TOP_DB build/sqrd_top/6_final.odb]
puts "utilization: top database $top_db"
set top [areas $top_db]
check {[dict get $top unplaced] == 0} "every top instance is placed ([dict get $top unplaced] unplaced)"
check {[dict get $top macros] > 0} [format "top holds macros (%.1f um2)" [dict get $top macros]]
set free [expr {[dict get $top core] - [dict get $top macros]}]
set top_share [expr {100 * [dict get $top cells] / $free}]
set top_all [expr {100 * ([dict get $top cells] + [dict get $top taps] + [dict get $top macros]) / [dict get $top core]}]
puts [format "utilization: top at %s %.1f%% of the free area (%.1f um2 of %.1f um2), %d cells" \
    [file rootname [file tail $top_db]] $top_share [dict get $top cells] $free [dict get $top count]]
puts [format "utilization: top core %.1f um2, %.1f%% filled with macros, cells and taps" [dict get $top core] $top_all]
check {[dict get $top spares] > 0} "the top holds spare cells"
foreach {level figures} [list tile $tile top $top] {
    puts [format "utilization: %s spares %d cells, %.1f um2, %.2f%% of its %d cells" $level [dict get $figures spares] \
        [dict get $figures spare_area] [expr {100.0 * [dict get $figures spares] / [dict get $figures count]}] [dict get $figures count]]
}

if {$failures} {
    puts "utilization: $failures failed"
    exit 1
}
puts "utilization: all passed"
