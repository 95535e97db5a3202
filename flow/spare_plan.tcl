# Spare group size and grid

# SPARE_CELLS lists the cells of one group as master and count pairs, and
# each group also gets one tie cell. Groups stand on a grid whose pitch is
# SPARE_DISTANCE less SPARE_SPREAD, so that no point of a grid cell is
# farther than SPARE_DISTANCE (Manhattan) from a group once the group's own
# width and its legalization are allowed for.
proc spare_group_area {} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set area 0.0
    foreach {name count} [concat $::env(SPARE_CELLS) [lindex $::env(TIELO_CELL) 0] 1] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

proc spare_grid {width height} {
    set pitch [expr {$::env(SPARE_DISTANCE) - $::env(SPARE_SPREAD)}]
    set columns [expr {int(ceil($width / $pitch))}]
    set rows [expr {int(ceil($height / $pitch))}]
    return [list $columns $rows [expr {$width / $columns}] [expr {$height / $rows}]]
}
