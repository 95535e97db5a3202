# Slack at every tile boundary pin

source [file dirname [info script]]/timing_setup.tcl
set table $::env(SLACK_TABLE)

# The tile's early clock-to-output arcs are in a view of their own, since a
# Liberty arc has one delay for early and late paths.
if {$view eq "model"} {
    read_liberty -min [need $::env(TILE_EARLY_LIB)]
}

proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Check the parasitics. A tile SPEF read under the wrong instance path
# leaves the tile's nets bare. Drivers with nothing to drive, such as unread
# ports and the last tile's chain outputs, carry no parasitics and are let be.
sta::worst_slack_cmd max
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set listing [split [string trim $annotation] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $listing 0] -> bare]} {
    puts "$tag: FAIL  $corner $view: no parasitic annotation report"
    exit 1
}
if {$bare > 0.05 * [llength [get_cells -hierarchical *]]} {
    puts "$tag: FAIL  $corner $view: $bare drivers have no parasitics"
    exit 1
}
set loaded 0
foreach line [lrange $listing 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name]} {
        continue
    }
    set object {}
    foreach candidate [list [escape $name] $name] {
        if {![llength $object]} {
            set pattern $candidate
            set object [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
        }
    }
    if {![llength $object]} {
        puts "$tag: FAIL  $corner $view: unannotated driver $name not found"
        exit 1
    }
    set pins [get_pins -quiet $pattern]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $pattern]}]
    set sinks 0
    if {[llength $net]} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                incr sinks
            }
        }
    }
    if {$sinks} {
        incr loaded
        puts "$tag: $corner $view: $name drives loads without parasitics"
    }
}
puts "$tag: $corner $view: $bare drivers without parasitics, $loaded of them with loads"
if {$loaded} {
    puts "$tag: FAIL  $corner $view: $loaded loaded drivers have no parasitics"
    exit 1
}

proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return $value
}

# worst slack over a list of pins
proc worst {pins side} {
    set result none
    foreach pin $pins {
        set value [slack $pin $side]
        if {$value ne "none" && ($result eq "none" || $value < $result)} {
            set result $value
        }
    }
    return $result
}

# pins of the first tile, by name
set ports {}
set prefix [string length [lindex $tiles 0]/]
foreach pin [get_pins [lindex $tiles 0]/*] {
    lappend ports [list [string range [get_full_name $pin] $prefix end] [get_property $pin direction]]
}
if {![llength $ports]} {
    puts "$tag: FAIL  $corner $view: no tile pins found"
    exit 1
}

proc find {kind name} {
    foreach pattern [list [escape $name] $name] {
        set found [get_$kind -quiet $pattern]
        if {[llength $found] == 1} {
            return $found
        }
    }
    return {}
}

# In the flat view a path through an input pin ends at the loads of the
# tile's port net, and one through an output pin starts at that net's
# driver. The flow buffers every tile port, so these pins carry only the
# boundary paths.
proc boundary_pins {instance name direction} {
    global tag corner view
    if {$view eq "model"} {
        set pins [find pins $instance/$name]
        if {![llength $pins]} {
            puts "$tag: FAIL  $corner $view: no pin $instance/$name"
            exit 1
        }
        return $pins
    }
    set net [find nets $instance/$name]
    if {![llength $net]} {
        puts "$tag: FAIL  $corner $view: no net $instance/$name inside the tile"
        exit 1
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set pin_direction [get_property $pin direction]
        if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts "$tag: FAIL  $corner $view: nothing inside $instance on $name"
        exit 1
    }
    return $pins
}

# Time again path by path the checks that the check script lists, which
# differ on pin slacks. A pin slack can be optimistic under reconvergence
# pessimism removal, since OpenSTA can give a pin the credit of another
# launch that shares its downstream pins (416.4 ps against a worst path of
# 356.9 ps for hold at u_tile0/res_ready, flat view at SS). The path search
# takes over a second a pin in the flat view, too long for every pin.
if {[info exists ::env(RECHECK)]} {
    set input [open $::env(RECHECK)]
    set lines [split [string trim [read $input]] "\n"]
    close $input
    set directions [dict create {*}[concat {*}$ports]]
    set file [open $table w]
    foreach line $lines {
        lassign $line instance name side
        if {$instance ni $tiles || ![dict exists $directions $name] || $side ni {setup hold}} {
            puts "$tag: FAIL  $corner $view: recheck line not understood: $line"
            exit 1
        }
        set pins [boundary_pins $instance $name [dict get $directions $name]]
        set result none
        foreach end [find_timing_paths -through $pins -path_delay [dict get {setup max hold min} $side] \
                         -group_path_count 1 -endpoint_path_count 1] {
            set value [get_property $end slack]
            if {[string is double -strict $value] && abs($value) < 1e6 && ($result eq "none" || $value < $result)} {
                set result $value
            }
        }
        puts $file "$instance $name $side $result"
    }
    close $file
    puts "$tag: $corner $view: wrote [llength $lines] path slacks to $table"
    exit 0
}

set file [open $table w]
set rows 0
foreach instance $tiles {
    foreach entry $ports {
        lassign $entry name direction
        if {$name in {clk VDD VSS}} {
            continue
        }
        set pins [boundary_pins $instance $name $direction]
        puts $file "$instance $name $direction [worst $pins max] [worst $pins min]"
        incr rows
    }
}
close $file
puts "$tag: $corner $view: wrote $rows boundary pins to $table"
