# Spare group check

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "spares: pass  $message"
    } else {
        puts "spares: FAIL  $message"
        incr failures
    }
}

foreach name {SPARE_DB SPARE_CELLS SPARE_DISTANCE SPARE_CLOCKS SPARE_EXTRA_FLOPS SPARE_SHARE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spares: FAIL  $name is not set"
        exit 1
    }
}
if {![file readable $::env(SPARE_DB)]} {
    puts "spares: FAIL  cannot read $::env(SPARE_DB)"
    exit 1
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: [$block getName] on $::env(SPARE_DB)"

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock port behind a clock pin, back through the tree and its gates
proc clock_port {pin} {
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# sort the level's cells into spares by group and logic
set members {}
set contents {}
set logic {}
set flops_by_clock {}
set spare_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set box [$inst getBBox]
    set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set clock ""
    if {[string match SDFH* [$master getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
    }
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend members $group $centre
        dict lappend contents $group "[$master getName] $clock"
        if {$clock ne ""} {
            dict lappend spare_clocks $clock $centre
        }
    } else {
        lappend logic $centre
        if {$clock ne ""} {
            dict lappend flops_by_clock $clock $centre
        }
    }
}
set spares 0
dict for {group centres} $members {
    incr spares [llength $centres]
}
set cells [expr {$spares + [llength $logic]}]
set share [expr {100.0 * $spares / max(1, $cells)}]
puts [format "spares: %d spares in %d groups, %d logic cells, %.2f%% of the cells" $spares [dict size $members] [llength $logic] $share]
check {[dict size $members] > 0} "the level holds spare groups"

# every group holds the mix, its tie and its clocks' flops
set compute [lindex $::env(SPARE_CLOCKS) 0]
set wrong {}
set spread 0.0
set groups {}
dict for {group centres} $members {
    set x 0.0
    set y 0.0
    foreach centre $centres {
        set x [expr {$x + [lindex $centre 0]}]
        set y [expr {$y + [lindex $centre 1]}]
    }
    set middle [list [expr {$x / [llength $centres]}] [expr {$y / [llength $centres]}]]
    lappend groups $middle
    foreach centre $centres {
        set spread [expr {max($spread, [distance $centre $middle])}]
    }
    set expected [dict create "[lindex $::env(TIELO_CELL) 0] " 1]
    foreach {name count} $::env(SPARE_CELLS) {
        set key [expr {[string match SDFH* $name] ? "$name $compute" : "$name "}]
        dict incr expected $key $count
    }
    set found {}
    foreach item [dict get $contents $group] {
        dict incr found $item
    }
    foreach clock [lrange $::env(SPARE_CLOCKS) 1 end] {
        foreach item [dict keys $found] {
            if {[lindex $item 1] eq $clock} {
                dict incr expected $item $::env(SPARE_EXTRA_FLOPS)
            }
        }
    }
    if {[lsort -stride 2 -index 0 $expected] ne [lsort -stride 2 -index 0 $found]} {
        lappend wrong $group
    }
}
check {![llength $wrong]} "every group holds the spare mix, its tie and its flops on their clocks ([llength $wrong] groups differ[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
check {$spread <= 2 * $::env(SPARE_SPREAD)} [format "every spare lies within %.1f um of its group's centre (farthest %.1f um)" [expr {2.0 * $::env(SPARE_SPREAD)}] $spread]

# distance from each logic cell to the nearest group
set farthest 0.0
foreach cell $logic {
    set nearest 1e9
    foreach group $groups {
        set nearest [expr {min($nearest, [distance $cell $group])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
check {$farthest <= $::env(SPARE_DISTANCE)} [format "every logic cell within %s um of a group's centre (farthest %.1f um)" $::env(SPARE_DISTANCE) $farthest]

# The share may pass SPARE_SHARE's upper bound only where the distance needs
# it: each group must then be the only group within reach of some logic cell.
set needed {}
foreach cell $logic {
    set within {}
    set index 0
    foreach group $groups {
        if {[distance $cell $group] <= $::env(SPARE_DISTANCE)} {
            lappend within $index
        }
        incr index
    }
    if {[llength $within] == 1} {
        dict set needed [lindex $within 0] 1
    }
}
puts [format "spares: %d of %d groups are the only group within %s um of some logic cell" [dict size $needed] [llength $groups] $::env(SPARE_DISTANCE)]
lassign $::env(SPARE_SHARE) low high
if {$share <= $high} {
    check {$share >= $low} [format "spares are %.2f%% of the cells, within %s%% to %s%%" $share $low $high]
} else {
    check {[dict size $needed] == [llength $groups]} [format "spares are %.2f%% of the cells, over %s%%, and every group is needed for the reach (%d of %d)" $share $high [dict size $needed] [llength $groups]]
}

# extra clocks' spare flops next to that clock's own flops
foreach clock [lrange $::env(SPARE_CLOCKS) 1 end] {
    set own [expr {[dict exists $flops_by_clock $clock] ? [dict get $flops_by_clock $clock] : {}}]
    set placed [expr {[dict exists $spare_clocks $clock] ? [dict get $spare_clocks $clock] : {}}]
    set far 0
    foreach spare $placed {
        set near 0
        foreach flop $own {
            if {[distance $spare $flop] <= $::env(SPARE_DISTANCE)} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr far
        }
    }
    check {[llength $placed] > 0 && $far == 0} "[llength $placed] spare flops on $clock, each within $::env(SPARE_DISTANCE) um of a $clock flop ($far farther)"
}

if {$failures} {
    puts "spares: $failures failed"
    exit 1
}
puts "spares: all passed"
