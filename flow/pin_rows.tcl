# Pin rows

# Tracks as make_tracks sets them: M4 rows at 0.012 + k 0.048 in y, M5
# columns at 0.012 + k 0.048 in x. Pins are 0.024 wide and 0.192 long.
set track_pitch 0.048
set track_offset 0.012
set pin_width 0.024
set pin_length 0.192

proc track {position} {
    global track_pitch track_offset
    return [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
}

# place each port on a track, a fixed number of tracks apart
proc place_row {ports edge first step} {
    global die_width die_height pin_width pin_length track_pitch
    set position [track $first]
    set edge_length [expr {$edge eq "north" ? $die_width : $die_height}]
    foreach port $ports {
        if {$position < $pin_length || $position > $edge_length - $pin_length} {
            error "pins: $port at $position um falls off the $edge edge"
        }
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length $pin_width] }
            east  { place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $position] -pin_size [list $pin_length $pin_width] }
            north { place_pin -pin_name $port -layer M5 -location [list $position [expr {$die_height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
        }
        set position [expr {$position + $step * $track_pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
