# Clock insertion and skew

source [file dirname [info script]]/timing_setup.tcl
set failures 0

proc check {condition message} {
    global failures tag corner
    if {[uplevel 1 [list expr $condition]]} {
        puts "$tag: pass  $corner $message"
    } else {
        puts "$tag: FAIL  $corner $message"
        incr failures
    }
}

# Arrival of the rising clock edge at each pin, at nominal delay. The OCV
# derates are taken off, since they would add 10% of the insertion to the skew.
unset_timing_derate
sta::worst_slack_cmd max
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        puts "$::tag: FAIL  $::corner no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return $time
}

# Times count from the first cell on the clock port's net, so that the
# port's driving cell from the constraints is left out.
set reference ""
foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin direction] eq "input" && ($reference eq "" || [arrival $pin] < [arrival $reference])} {
        set reference $pin
    }
}
if {$reference eq ""} {
    puts "$tag: FAIL  $corner nothing loads the clock port"
    exit 1
}
set origin [arrival $reference]
puts [format "%s: %s clock enters at %s, %.1f ps after the edge" $tag $corner [get_full_name $reference] $origin]

proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        dict set times [get_full_name $pin] [expr {[arrival $pin] - $::origin}]
    }
    return $times
}

proc spread {name times insertion_limit skew_limit} {
    if {![dict size $times]} {
        check 0 "$name: no pins found"
        return
    }
    set values [dict values $times]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    foreach {pin time} $times {
        if {$time == $latest} { set late_pin $pin }
        if {$time == $earliest} { set early_pin $pin }
    }
    puts [format "%s: %s %s: %d pins, %.1f ps at %s to %.1f ps at %s" $::tag $::corner $name [llength $values] \
        $earliest $early_pin $latest $late_pin]
    check {$latest <= $insertion_limit} [format "%s insertion %.1f ps is at most %g ps" $name $latest $insertion_limit]
    check {$latest - $earliest <= $skew_limit} [format "%s skew %.1f ps is at most %g ps" $name [expr {$latest - $earliest}] $skew_limit]
}

set clock_pins [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]]
if {$view eq "tile"} {
    # tile registers from the tile's clock pin
    spread "tile registers" [arrivals $clock_pins] 350 80
} elseif {$view eq "flat"} {
    # tile registers from the top's clock pin
    set inside {}
    set own {}
    foreach pin $clock_pins {
        if {[regexp {^u_tile\d+/} [get_full_name $pin]]} {
            lappend inside $pin
        } else {
            lappend own $pin
        }
    }
    spread "tile registers through the hierarchy" [arrivals $inside] 595 100
    set times [arrivals $own]
    if {[dict size $times]} {
        puts [format "%s: %s top clk registers, for reference: %.1f to %.1f ps" $tag $corner \
            [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
    }
} else {
    # the top's tree to the tile clock pins
    set pins [lmap instance $tiles {get_pins $instance/clk}]
    spread "tile clock pins" [arrivals $pins] 245 20
}

if {$failures} {
    puts "$tag: $corner $view $failures failed"
    exit 1
}
puts "$tag: $corner $view all passed"
