# Last electrical misses by threshold swap on the routed database
#
# Every driver of a pin over its slew or capacitance limit, in either mode
# and at either corner, takes the same cell at a faster threshold (L to R to
# SL) if one exists with the same outline. The wires stay as they are, so the
# stage routes nothing. In top-route-e the second ECO pass left one pin over
# the limit, _10440_/B at 0.326 ns at SS, driven by a BUFx2 at L over a long
# net; routing again to repair it would move every other net.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $::env(STAGE_SPEF)
keep_port_holds

# pins over their limits with the scan enables free, as the ECO counts them
proc violators {} {
    lift_scan_cases
    set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; sta::redirect_string_end]
    restore_constraints
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            puts "swap: FAIL  line not understood: $line"
            exit 1
        }
    }
    return [lsort -unique $pins]
}

# the faster threshold of a master with the same outline, if any
proc faster {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt]} {
        return ""
    }
    foreach next [dict get {L {R SL} R {SL} SL {}} $vt] {
        set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
        if {$candidate ne "NULL" && [$candidate getWidth] == [$master getWidth]
                && [$candidate getHeight] == [$master getHeight]} {
            return $candidate
        }
    }
    return ""
}

set swapped 0
set before [violators]
puts "swap: [llength $before] pins over their slew or capacitance limit"
# A driver steps one threshold a round, until no pin is over its limit or no
# faster cell is left.
set pending $before
for {set round 0} {$round < 2 && [llength $pending]} {incr round} {
    foreach name $pending {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts "swap: $name is a port, left as it is"
            continue
        }
        set drivers {}
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                lappend drivers $other
            }
        }
        if {[get_property $pin direction] eq "output"} {
            set drivers [list $pin]
        }
        foreach driver $drivers {
            set cell [get_full_name [get_cells -of_objects $driver]]
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                puts "swap: FAIL  no instance $cell in the database"
                exit 1
            }
            set master [$inst getMaster]
            set next [faster $master]
            if {$next eq ""} {
                puts "swap: [$inst getName] ([$master getName]) has no faster threshold"
                continue
            }
            puts "swap: [$inst getName] [$master getName] to [$next getName] for $name"
            if {![replace_cell $cell [$next getName]]} {
                puts "swap: FAIL  [$next getName] does not replace [$master getName] at $cell"
                exit 1
            }
            incr swapped
        }
    }
    set pending [violators]
}

set after [violators]
puts "swap: $swapped drivers swapped, [llength $after] pins left over their limits"
foreach name $after {
    set pin [get_pins -quiet $name]
    set slew [expr {[llength $pin] ? [format " (slew %.1f ps at the worst corner)" [get_property $pin slew_max]] : ""}]
    puts "swap: left over its limit: $name$slew"
}

write_db $results/5_5_swap.odb
puts "swap: wrote $results/5_5_swap.odb"
