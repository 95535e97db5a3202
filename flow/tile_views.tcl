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

# Give the clock port a slew of 80 ps, which puts the top's slew of about
# 130 ps at the tile's first clock buffers at every corner, since the model's
# arcs can't follow the slew at the top. A driving cell is not used, because
# write_timing_model would add its delay to every arc.
set_input_transition 80 [get_ports clk]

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
set loads [split [string map {" " ""} $index] ,]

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

# Measure the early clock-to-output tables without the derates, as
# write_timing_model does for the late ones, because it writes no early arc.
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
set series [dict create]
foreach load $loads {
    set_load $load $outputs
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict lappend series [list $name cell_$edge] [measured [get_property $port slack_min_$edge] $name]
            dict lappend series [list $name ${edge}_transition] [format %.5f [get_property $port slew_min_$edge]]
        }
    }
}
set delays [dict create]
dict for {key row} $series {
    lassign $key name table
    dict set delays $name rising_edge $table [join $row ,]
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

# The late view keeps the written delays, and the early view, read with
# read_liberty -min, takes the early tables.
set template "  lu_table_template(sqrd_tile_check) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$check_index\");\n  \}\n"
set text [regsub {\n(  type \()} $text "\n$template\\1"]
write_view $late [rewrite $text $checks]
set text [regsub {library \((\w+)\)} $text {library (\1_early)}]
write_view $results/sqrd_tile_${corner}_early.lib [rewrite $text [dict merge $checks $delays]]

# abstract, once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/sqrd_tile.lef
    puts "views: wrote $results/sqrd_tile.lef"
}
