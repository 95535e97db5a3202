# Last electrical misses by threshold swap on the routed database
#
# Every driver of a pin over its slew or capacitance limit, in either mode
# and at either corner, takes the same cell at a faster threshold (R to L to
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
    foreach next [dict get {R {L SL} L {SL} SL {}} $vt] {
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

# Then setup: while the worst path at the slow corner misses SWAP_SETUP_MARGIN
# ps, the combinational cell of largest delay on it that has a faster
# threshold of the same outline takes it, and the swap is taken back if hold
# at any corner falls below zero. In top-route-f the last reroute left
# -2.9 ps on the reset fan-out to a clock gate's enable.
set slow [lindex $corners 0]
proc worst_hold {} {
    set worst 1
    foreach corner $::corners {
        set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
    }
    return $worst
}
proc worst_path {} {
    set text [sta::redirect_string_begin
        report_checks -path_delay max -scenes $::slow -sort_by_slack -group_path_count 1 -digits 3
        sta::redirect_string_end]
    set cells {}
    set slack ""
    set arrived 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            break
        } elseif {[string match "*data arrival time*" $line]} {
            set arrived 1
        } elseif {!$arrived && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay inst pin master]} {
            lappend cells [list $delay $inst $pin $master]
        }
    }
    if {$slack eq ""} {
        puts "swap: FAIL  no slack in the worst path report"
        exit 1
    }
    return [list $slack $cells]
}
set margin [expr {[info exists ::env(SWAP_SETUP_MARGIN)] ? $::env(SWAP_SETUP_MARGIN) : 0}]
set refused {}
for {set step 0} {$step < 40} {incr step} {
    lassign [worst_path] slack cells
    if {$slack >= $margin} {
        break
    }
    set best ""
    foreach entry [lsort -real -decreasing -index 0 $cells] {
        lassign $entry delay name pin master
        if {[regexp {^(SDF|DFF|ICG)} $master] || $name in $refused} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} {
            continue
        }
        set next [faster [$inst getMaster]]
        if {$next ne ""} {
            set best [list $inst $next]
            break
        }
    }
    if {$best eq ""} {
        puts [format "swap: worst setup path at %.1f ps has no cell left to swap" $slack]
        break
    }
    lassign $best inst next
    set old [[$inst getMaster] getName]
    set hold [worst_hold]
    replace_cell [$inst getName] [$next getName]
    if {[worst_hold] < 0 && [worst_hold] < $hold} {
        replace_cell [$inst getName] $old
        lappend refused [$inst getName]
        puts "swap: [$inst getName] $old kept, since the swap cost hold"
        continue
    }
    puts [format "swap: %s %s to %s on the worst setup path at %.1f ps" [$inst getName] $old [$next getName] $slack]
    incr swapped
}
lassign [worst_path] slack cells
puts [format "swap: worst setup at %s %.1f ps, worst hold %.1f ps" $slow $slack [expr {1e12 * [worst_hold]}]]

write_db $results/5_5_swap.odb
puts "swap: wrote $results/5_5_swap.odb"
