# Spare cell groups

source $::env(FLOW_DIR)/spare_plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(SPARE_DISTANCE) - $::env(SPARE_SPREAD)}]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# logic cells, macros and taps aside
set logic {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        lappend logic [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
puts "spares: [llength $logic] logic cells, [llength $macros] macros"

# flops behind each extra clock, found forward from its port through
# buffers and clock gates
proc clock_flops {port} {
    set flops {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set box [$inst getBBox]
                lappend flops [list [microns [$box xMin]] [microns [$box yMin]]]
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $flops
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inside_macro {point} {
    lassign $point x y
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2 && $x < $x1 + 2 && $y > $y0 - 2 && $y < $y1 + 2} {
            return 1
        }
    }
    return 0
}

# Keep each grid cell that holds logic. Its group stands at the cell's
# centre, or, where a macro covers the centre, on the logic cell nearest it.
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
lassign [spare_grid [microns [$core dx]] [microns [$core dy]]] columns rows pitch_x pitch_y
set members {}
foreach cell $logic {
    set column [expr {min($columns - 1, int(([lindex $cell 0] - $core_x) / $pitch_x))}]
    set row [expr {min($rows - 1, int(([lindex $cell 1] - $core_y) / $pitch_y))}]
    dict lappend members "$column $row" $cell
}
set groups {}
foreach key [lsort -dictionary [dict keys $members]] {
    lassign $key column row
    set centre [list [expr {$core_x + ($column + 0.5) * $pitch_x}] [expr {$core_y + ($row + 0.5) * $pitch_y}]]
    if {[inside_macro $centre]} {
        set best ""
        foreach cell [dict get $members $key] {
            if {$best eq "" || [distance $cell $centre] < [distance $best $centre]} {
                set best $cell
            }
        }
        set centre $best
    }
    lappend groups $centre
}

# add a group on each logic cell still out of reach, farthest first
while 1 {
    set worst ""
    set worst_distance 0
    foreach cell $logic {
        set nearest 1e9
        foreach group $groups {
            set nearest [expr {min($nearest, [distance $cell $group])}]
        }
        if {$nearest > $reach && $nearest > $worst_distance} {
            set worst $cell
            set worst_distance $nearest
        }
    }
    if {$worst eq ""} {
        break
    }
    lappend groups $worst
}
set farthest 0
foreach cell $logic {
    set nearest 1e9
    foreach group $groups {
        set nearest [expr {min($nearest, [distance $cell $group])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: every logic cell within %.1f um of a group's place" $farthest]
puts "spares: [llength $groups] groups on a grid of $columns x $rows at [format %.1f $pitch_x] x [format %.1f $pitch_y] um"

# Make the cells of each group in two rows about its place. Every gate input
# goes to the group's tie cell, and gates and ties are dont_touch. A spare
# flop takes its D from the tie and its clock from the clock port's net, and
# is left free, because the clock tree builder stops on a dont_touch flop.
# The scan stitch then puts it in its clock's chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set tie_cell [lindex $::env(TIELO_CELL) 0]
set tie_port [lindex $::env(TIELO_CELL) 1]
set extra_clocks {}
foreach clock [lrange $::env(SPARE_CLOCKS) 1 end] {
    dict set extra_clocks $clock [clock_flops $clock]
}
set made 0
set number 0
set tie_nets {}
set held {}
foreach group $groups {
    set prefix [format "spare_%02d" $number]
    incr number
    set cells [list [list $tie_cell tie]]
    foreach {name count} $::env(SPARE_CELLS) {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $name "[string tolower [lindex [split $name _] 0]]_$index"]
        }
    }
    set clocks {}
    foreach name $::env(SPARE_CELLS) {
        if {[string match SDFH* $name]} {
            set flop_cell $name
        }
    }
    dict for {clock flops} $extra_clocks {
        set near 0
        foreach flop $flops {
            if {[distance $flop $group] <= $::env(SPARE_DISTANCE)} {
                set near 1
                break
            }
        }
        if {$near} {
            for {set index 0} {$index < $::env(SPARE_EXTRA_FLOPS)} {incr index} {
                lappend cells [list $flop_cell "[string tolower [lindex [split $flop_cell _] 0]]_${clock}_$index"]
                dict set clocks "$prefix/[lindex $cells end 1]" $clock
            }
        }
    }

    # place in two rows, west to east
    set width 0.0
    foreach cell $cells {
        set width [expr {$width + [microns [[$db findMaster [lindex $cell 0]] getWidth]]}]
    }
    set x [expr {[lindex $group 0] - $width / 4}]
    set y [expr {[lindex $group 1] - $row_height / 2}]
    set start_x $x
    set tie_net ""
    foreach cell $cells {
        lassign $cell name suffix
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [microns [$master getWidth]]}]
        if {$x > $start_x + $width / 2} {
            set x $start_x
            set y [expr {$y + $row_height}]
        }
        incr made
        if {$suffix eq "tie"} {
            set tie_net [odb::dbNet_create $block ${prefix}_low]
            [$inst findITerm $tie_port] connect $tie_net
            lappend held $inst
            lappend tie_nets $tie_net
            continue
        }
        if {[string match SDFH* $name]} {
            set clock [lindex $::env(SPARE_CLOCKS) 0]
            if {[dict exists $clocks "$prefix/$suffix"]} {
                set clock [dict get $clocks "$prefix/$suffix"]
            }
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SE] connect $scan_enable
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $tie_net
            }
        }
        lappend held $inst
    }
}
# supplies first, since global_connect passes over dont_touch cells
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "spares: $made cells in [llength $groups] groups"
