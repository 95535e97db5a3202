# Unit picture with the worst paths

# Colour the cells of a routed database by unit and draw the ten worst setup
# paths at SS over them. Run it through make query with CORNERS=ss, the
# database's SPEF in PICTURE_SPEF and the image path in PICTURE.
foreach name {PICTURE PICTURE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "picture: $name is not set"
    }
}
set image $::env(PICTURE)

# time the routed wires
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
if {[llength $corners] != 1} {
    error "picture: time one corner (CORNERS=ss), not $corners"
}
read_spef $::env(PICTURE_SPEF)
# Read the constraints again on the parasitics, since the port budgets'
# reference pin is picked from the clock arrivals when the SDC is read.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# units by the first part of the instance name, in highlight groups
# The GUI has eight highlight groups of fixed colours. Cyan is kept for the
# cells on the paths, since the rulers that join them are cyan too.
set colours {green yellow cyan magenta red {dark green} {dark magenta} blue}
switch $::env(DESIGN) {
    sqrd_tile {
        set units {wrf wrf 0 rot rot 1 bnd bnd 3 npv npv 4 ofmt ofmt 7 seq seq 6 control * 5}
    }
    sqrd_top {
        set units {tile u_tile[0-7] 0 sram u_sram_* 7 feed u_feed 1 merge u_merge 4 regs u_regs 3 rest * 5}
    }
    default {
        error "picture: no units for $::env(DESIGN)"
    }
}
proc unit_of {name} {
    global units
    set head [lindex [split $name "./"] 0]
    foreach {unit pattern group} $units {
        if {[string match $pattern $head]} {
            return $unit
        }
    }
}

# Sort the instances before the GUI starts. Fill, tap and edge cells are
# hidden.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set owner [dict create]
set macros [dict create]
set anonymous [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical} {
        continue
    }
    set name [$inst getName]
    if {[$master isBlock]} {
        dict set macros $name 1
    }
    if {![regexp {^(_[0-9]+_|(place|hold|rebuffer|split|wire|max_length|load_slew)[0-9]+)$} $name]} {
        dict set owner $name [unit_of $name]
        continue
    }
    set sinks {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks [[$sink getInst] getName]
            }
        }
    }
    dict set anonymous $name $sinks
}

# Synthesis leaves most logic cells without a unit in their names, and the
# resizer's buffers have none either. Give each such cell the unit that most
# of its standard cell loads belong to, one logic level a pass, so that logic
# is drawn with the registers it feeds. What feeds only ports or macros stays
# in the last unit.
set named [dict size $owner]
set guessed [dict create]
set passes 0
while {[dict size $anonymous]} {
    set found {}
    dict for {name sinks} $anonymous {
        set tally [dict create]
        foreach sink $sinks {
            if {[dict exists $owner $sink] && ![dict exists $macros $sink]} {
                dict incr tally [dict get $owner $sink]
            }
        }
        if {[dict size $tally]} {
            lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {name unit} $found {
        dict set owner $name $unit
        dict set guessed $name 1
        dict unset anonymous $name
    }
    incr passes
}
set rest [lindex $units end-2]
puts "picture: $named cells by name, [dict size $guessed] by their loads in $passes passes, [dict size $anonymous] left to $rest"
dict for {name sinks} $anonymous {
    dict set owner $name $rest
    dict set guessed $name 1
}

set cells [dict create]
set by_name [dict create]
foreach {unit pattern group} $units {
    dict set cells $unit 0
    dict set by_name $unit 0
}
dict for {name unit} $owner {
    dict incr cells $unit
    if {![dict exists $guessed $name]} {
        dict incr by_name $unit
    }
}
puts "picture: unit     colour         cells  by name"
foreach {unit pattern group} $units {
    puts [format "picture: %-8s %-13s %6d %8d" $unit [lindex $colours $group] [dict get $cells $unit] [dict get $by_name $unit]]
}

# ten worst setup paths, one for each endpoint
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    } else {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}
puts "picture: worst setup paths at $corners"
set ends [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
if {![llength $ends]} {
    error "picture: no setup path found"
}

# Rulers carry their length as text, so a path is drawn as hops of at least
# a hundredth of the die width, and a hop shared by paths is drawn once.
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set hop [expr {$width / 100}]

# Cells narrower than a pixel are not drawn, so a wide die gets at least
# five pixels a micron, and a small one 1800 pixels across.
set resolution [expr {min(0.2, $width / 1800)}]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set text_size [expr {max(20, int(max($width, $height) / $resolution / 80))}]

set segments [dict create]
set path_cells [dict create]
set tags {}
set rank 0
foreach end $ends {
    incr rank
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts [format "picture: path %2d slack %8.1f ps from %s to %s" $rank [expr {1e12 * [$end slack]}] $start $finish]

    # Drop the launch clock pins, which come ahead of the startpoint.
    set pins [lreverse [[$end path] pins]]
    set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
    set points {}
    foreach pin [lrange $pins [expr {max(0, $first)}] end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set path_cells [[$iterm getInst] getName] 1
        }
        set point [pin_location $pin]
        if {![llength $points] || [distance $point [lindex $points end]] >= $hop} {
            lappend points $point
        }
    }
    set last [pin_location [lindex $pins end]]
    if {$last ne [lindex $points end]} {
        lappend points $last
    }
    for {set index 1} {$index < [llength $points]} {incr index} {
        set segment [concat [lindex $points [expr {$index - 1}]] [lindex $points $index]]
        dict set segments [format "%.1f %.1f %.1f %.1f" {*}$segment] $segment
    }

    # Number the endpoint, or add the rank to a number that it would overlap.
    set tagged 0
    for {set index 0} {$index < [llength $tags]} {incr index} {
        lassign [lindex $tags $index] point text
        if {[distance $point $last] < 3 * $text_size * $resolution} {
            lset tags $index 1 "$text,$rank"
            set tagged 1
            break
        }
    }
    if {!$tagged} {
        lappend tags [list $last $rank]
    }
}
foreach name [dict keys $path_cells] {
    dict set owner $name path
}
puts "picture: path     cyan          [format %6d [dict size $path_cells]] cells in [dict size $segments] rulers"

# Render without a display.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}

# Highlights work only in a GUI session, so the drawing runs in one that
# closes when its script ends.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Rulers" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # colour the units, then the cells on the paths
    set groups [dict create path 2]
    foreach {unit pattern group} $units {
        dict set groups $unit $group
    }
    dict for {name unit} $owner {
        gui::highlight_inst $name [dict get $groups $unit]
    }

    # draw the paths
    set index 0
    dict for {key segment} $segments {
        gui::add_ruler {*}$segment "" "hop[incr index]" 1
    }
    # Move a number inward where it would run over the die's edge, taking
    # a character as about 0.6 of the text size wide.
    set die [$block getDieArea]
    set left [ord::dbu_to_microns [$die xMin]]
    set right [ord::dbu_to_microns [$die xMax]]
    set index 0
    foreach tag $tags {
        lassign $tag point text
        lassign $point x y
        set half [expr {0.3 * [string length $text] * $text_size * $resolution}]
        set x [expr {min(max($x, $left + $half), $right - $half)}]
        gui::add_label $x $y $text "center" "white" $text_size "rank[incr index]"
    }

    save_image -resolution $resolution $image
} false
puts "picture: wrote $image"
