# Tile views for the top level

# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output. The port budgets are read against the ideal
# clock edge, so that the port delays below can be replaced.
source $::env(FLOW_DIR)/open.tcl
set corner [lindex $corners 0]

# parasitics: extracted once routed, else estimated from the placement
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# Give the clock port the transition that puts TILE_CLOCK_SLEW ps, the slew
# that the top's tree delivers, at the tile's first clock buffers, since the
# model's arcs can't follow the slew at the top. The wire from the port adds
# to the transition, so the port's value comes from two trial values on a
# straight line. A driving cell is not used, because write_timing_model would
# add its delay to every arc.
if {![info exists ::env(TILE_CLOCK_SLEW)]} {
    puts "views: FAIL  TILE_CLOCK_SLEW is not set"
    exit 1
}
set clock_goal $::env(TILE_CLOCK_SLEW)
set clock_port [get_ports clk]
proc first_buffer_slew {} {
    global clock_port
    sta::worst_slack_cmd max
    set worst 0
    foreach pin [get_pins -of_objects [get_nets [get_full_name $clock_port]]] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
    }
    return $worst
}
set_input_transition 0 $clock_port
set slew_0 [first_buffer_slew]
set_input_transition $clock_goal $clock_port
set slew_1 [first_buffer_slew]
if {$slew_1 <= $slew_0} {
    puts "views: FAIL  the slew at the first clock buffers does not follow the port"
    exit 1
}
set clock_transition [expr {max(0.0, $clock_goal * ($clock_goal - $slew_0) / ($slew_1 - $slew_0))}]
set_input_transition $clock_transition $clock_port
set clock_slew [first_buffer_slew]
puts [format "views: %s: clock port transition %.1f ps for %.1f ps at the first clock buffers (goal %.1f ps)" \
    $corner $clock_transition $clock_slew $clock_goal]
if {abs($clock_slew - $clock_goal) > 2.0} {
    puts "views: FAIL  the first clock buffers' slew misses the goal by more than 2 ps"
    exit 1
}

# late view
set late $results/sqrd_tile_$corner.lib
write_timing_model -library_name sqrd_tile_$corner -cell_name sqrd_tile $late
set file [open $late]
set text [read $file]
close $file
if {![regexp {index_1\("([^"]*)"\)} $text -> index]} {
    puts "views: FAIL  no load index in $late"
    exit 1
}
set written_loads [split [string map {" " ""} $index] ,]
# The clock-to-output tables are measured again over a load index that
# starts lower than the written one (2.88 fF), because most tile pins see 1
# to 2 fF at the top.
set loads [concat {0.36 0.72 1.44} $written_loads]
set load_index [join [lmap load $loads {format %.5f $load}] ", "]

# timing arcs of the written view, by pin
set arcs [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        dict lappend arcs $pin $type
    }
}

# write_timing_model leaves out the derates, which the top then puts on every
# delay arc but never on a setup or hold arc, and it writes each check as one
# value for any input slew. Each check arc is measured again with the
# derates, from an input delay of zero on the ideal clock edge, as a table
# over the input slew.
proc measured {value port} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "views: FAIL  no path at port $port"
        exit 1
    }
    return [format %.5f $value]
}
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![dict exists $arcs $name]} {
        continue
    }
    if {[lsort [dict get $arcs $name]] ne {hold_rising setup_rising}} {
        puts "views: FAIL  unexpected arcs [dict get $arcs $name] at $name"
        exit 1
    }
    lappend inputs $port
}

# The tile's constraints give every input a driving cell, which
# set_input_transition does not replace and no command removes. Clear it
# through the command behind set_driving_cell.
foreach port $inputs {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set slews {5 10 20 40 80 160 320}
set series [dict create]
foreach slew $slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict lappend series [list $name setup_rising ${edge}_constraint] \
                [measured [expr {$period - [get_property $port slack_max_$edge]}] $name]
            dict lappend series [list $name hold_rising ${edge}_constraint] \
                [measured [expr {-[get_property $port slack_min_$edge]}] $name]
        }
    }
}
set checks [dict create]
dict for {key row} $series {
    lassign $key name type table
    dict set checks $name $type $table [join $row ,]
}
set check_index [join $slews ,]

# Measure the clock-to-output tables without the derates, which the top puts
# on them. write_timing_model writes no early arc, and its late arcs barely
# follow the clock port's transition: from 80 ps to 18 ps they moved about
# 2 ps at SS where the registers' clock moved 8 ps, so that the chain paths
# between tiles, whose check arcs are measured here, read 6 ps apart from the
# flat view. Both sides are measured, and the written late values are
# replaced.
foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
}
set outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $arcs $name]} {
        continue
    }
    if {[dict get $arcs $name] ne "rising_edge"} {
        puts "views: FAIL  unexpected arcs [dict get $arcs $name] at $name"
        exit 1
    }
    lappend outputs $port
}
# A port's set_load reaches the timer only when the port net's parasitics
# are read or estimated after it: the reduced network keeps the load that it
# was built with, which was the constraints' 4 fF. Each load is therefore set
# before the parasitics are read again (a res_data net at 1 fF read 4.7 ps
# less than at 4 fF once read again, and the same without).
proc load_parasitics {} {
    if {$::routed} {
        read_spef $::env(VIEW_SPEF)
    } else {
        estimate_parasitics -placement
    }
}
set series [dict create]
foreach load $loads {
    set_load $load $outputs
    load_parasitics
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict lappend series [list early $name cell_$edge] [measured [get_property $port slack_min_$edge] $name]
            dict lappend series [list early $name ${edge}_transition] [format %.5f [get_property $port slew_min_$edge]]
            dict lappend series [list late $name cell_$edge] \
                [measured [expr {$period - [get_property $port slack_max_$edge]}] $name]
            dict lappend series [list late $name ${edge}_transition] [format %.5f [get_property $port slew_max_$edge]]
        }
    }
}
set delays [dict create early {} late {}]
dict for {key row} $series {
    lassign $key side name table
    dict set delays $side $name rising_edge $table [join $row ,]
}

# Replace the values of a written view, by pin, timing type and table.
proc rewrite {text replacements} {
    set result {}
    set pin {}
    set type {}
    set table {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type {}
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^(\s*)(\w+)\((\w+)\) \{} $line -> indent table template]} {
            # scalar checks become tables over the input slew
            if {$template eq "scalar" && [dict exists $replacements $pin $type $table]} {
                set line "$indent$table\(sqrd_tile_check) \{"
                lappend result $line
                set line "$indent  index_1(\"$::check_index\");"
            }
        } elseif {[regexp {^(\s*index_1\(")[^"]*("\);)} $line -> head tail]
                  && $type eq "rising_edge" && [dict exists $replacements $pin $type $table]} {
            # the clock-to-output tables take the measured load index
            set line $head$::load_index$tail
        } elseif {[regexp {^(\s*values\(")[^"]*("\);)} $line -> head tail]
                  && [dict exists $replacements $pin $type $table]} {
            set line $head[dict get $replacements $pin $type $table]$tail
            dict unset replacements $pin $type $table
        }
        lappend result $line
    }
    dict for {pin types} $replacements {
        dict for {type tables} $types {
            if {[dict size $tables]} {
                puts "views: FAIL  [join [dict keys $tables]] of $type at $pin not in the view"
                exit 1
            }
        }
    }
    return [join $result "\n"]
}

proc write_view {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "views: wrote $path"
}

# The late view takes the late tables, and the early view, read with
# read_liberty -min, the early ones.
set template "  lu_table_template(sqrd_tile_check) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$check_index\");\n  \}\n"
set text [regsub {\n(  type \()} $text "\n$template\\1"]
write_view $late [rewrite $text [dict merge $checks [dict get $delays late]]]
set text [regsub {library \((\w+)\)} $text {library (\1_early)}]
write_view $results/sqrd_tile_${corner}_early.lib [rewrite $text [dict merge $checks [dict get $delays early]]]

# abstract, once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/sqrd_tile.lef
    puts "views: wrote $results/sqrd_tile.lef"
}
