# Last clock skew, electrical and setup misses by threshold swap on the routed database
#
# Then every driver of a pin over its slew or capacitance limit, in either mode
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

# Read the constraints again on the extracted wires, since the port budgets'
# reference pin is picked from the clock arrivals as the SDC is read.
read_spef $::env(STAGE_SPEF)
restore_constraints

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

# an instance by the name that the timer prints, whose brackets the
# database keeps escaped
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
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

# First the skew at the hard macros' clock pins (CLOCK_TRIM_PINS, given as
# MASTER/PIN), down to CLOCK_TRIM_SKEW ps at the slow corner, derated. While
# the pins spread wider, one buffer on the latest pin's path takes a faster
# threshold of the same outline: of the buffers off the earliest pin's path,
# the one whose earliest reached pin is latest, so that early pins are not
# made earlier. A swap that does not narrow the spread, or that takes hold
# below zero, is taken back. In top-route-f the ECO's full reroutes routed
# the clock nets again, and the leg to u_tile2 and u_tile3 came back 13 ps
# slower than in top-route-e: 247.8 ps at u_tile2/clk against 224.5 ps at
# u_tile7/clk at SS, nominal, where the tile clock pins may be 20 ps apart.
set swapped 0
set slow [lindex $corners 0]
proc worst_hold {} {
    set worst 1
    foreach corner $::corners {
        set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
    }
    return $worst
}
# the cells from the clock root to a pin, root first
proc clock_path {pin} {
    set cells {}
    while {1} {
        set driver ""
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set cells [linsert $cells 0 [get_full_name $cell]]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            break
        }
        set pin $inputs
    }
    return $cells
}
proc pin_arrivals {names} {
    set times {}
    foreach name $names {
        set time [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            puts "swap: FAIL  no clock arrival at $name"
            exit 1
        }
        dict set times $name $time
    }
    return $times
}
proc spread {times} {
    set values [dict values $times]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
if {[info exists ::env(CLOCK_TRIM_PINS)] && $::env(CLOCK_TRIM_PINS) ne ""} {
    # MASTER/PIN: that pin on every instance of that master
    lassign [split $::env(CLOCK_TRIM_PINS) /] trim_master trim_pin
    set trim_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $trim_master} {
            lappend trim_pins [$inst getName]/$trim_pin
        }
    }
    set trim_pins [lsort -dictionary $trim_pins]
    if {[llength $trim_pins] < 2} {
        puts "swap: FAIL  CLOCK_TRIM_PINS $::env(CLOCK_TRIM_PINS) finds [llength $trim_pins] pins"
        exit 1
    }
    set trim_target $::env(CLOCK_TRIM_SKEW)
    set paths {}
    foreach name $trim_pins {
        dict set paths $name [clock_path [get_pins $name]]
    }
    set times [pin_arrivals $trim_pins]
    puts [format "swap: clock pins %s %.1f ps apart at %s, derated" $::env(CLOCK_TRIM_PINS) [spread $times] $slow]
    set refused {}
    for {set step 0} {$step < 20 && [spread $times] > $trim_target} {incr step} {
        set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $times] 0]
        set earliest [lindex [lsort -stride 2 -index 1 -real -increasing $times] 0]
        # a candidate's reach: the pins whose paths pass through it
        set best ""
        set best_reach -1
        foreach cell [dict get $paths $latest] {
            if {$cell in [dict get $paths $earliest] || $cell in $refused} {
                continue
            }
            set inst [find_instance $cell]
            if {$inst eq "NULL" || [faster [$inst getMaster]] eq ""} {
                continue
            }
            set reach {}
            foreach {name path} $paths {
                if {$cell in $path} {
                    lappend reach [dict get $times $name]
                }
            }
            set earliest_reached [tcl::mathfunc::min {*}$reach]
            if {$earliest_reached > $best_reach} {
                set best $inst
                set best_reach $earliest_reached
            }
        }
        if {$best eq ""} {
            puts [format "swap: clock pins %.1f ps apart, no buffer left to swap on the path to %s" [spread $times] $latest]
            break
        }
        set old [[$best getMaster] getName]
        set next [[faster [$best getMaster]] getName]
        set hold [worst_hold]
        replace_cell [$best getName] $next
        set new_times [pin_arrivals $trim_pins]
        if {[spread $new_times] >= [spread $times] - 0.1 || ([worst_hold] < 0 && [worst_hold] < $hold)} {
            replace_cell [$best getName] $old
            lappend refused [$best getName]
            puts [format "swap: %s %s kept, since the swap gave %.1f ps apart and hold %.1f ps" [$best getName] $old [spread $new_times] [expr {1e12 * [worst_hold]}]]
            continue
        }
        puts [format "swap: %s %s to %s on the clock path to %s, %.1f to %.1f ps apart" [$best getName] $old $next $latest [spread $times] [spread $new_times]]
        set times $new_times
        incr swapped
    }
    foreach {name time} $times {
        puts [format "swap: clock pin %s at %.1f ps" $name $time]
    }
    puts [format "swap: clock pins %.1f ps apart at %s, derated" [spread $times] $slow]
}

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
            set inst [find_instance $cell]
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
            if {![replace_cell [$inst getName] [$next getName]]} {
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
        set inst [find_instance $name]
        if {$inst eq "NULL"} {
            continue
        }
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} {
            continue
        }
        set next [faster [$inst getMaster]]
        if {$next ne ""} {
            set best [list $inst $next $name]
            break
        }
    }
    if {$best eq ""} {
        puts [format "swap: worst setup path at %.1f ps has no cell left to swap" $slack]
        break
    }
    lassign $best inst next name
    set old [[$inst getMaster] getName]
    set hold [worst_hold]
    replace_cell [$inst getName] [$next getName]
    if {[worst_hold] < 0 && [worst_hold] < $hold} {
        replace_cell [$inst getName] $old
        lappend refused $name
        puts "swap: [$inst getName] $old kept, since the swap cost hold"
        continue
    }
    puts [format "swap: %s %s to %s on the worst setup path at %.1f ps" [$inst getName] $old [$next getName] $slack]
    incr swapped
}

# Then hold, where SWAP_HOLD_MARGIN is set: while the worst hold path at the
# fast corner misses it, the cell on that path nearest its start that has a
# slower threshold of the same outline takes it, the launching flop included,
# and the swap is taken back if it lowers the worst setup at the slow corner
# below SWAP_SETUP_MARGIN. In tile-route-f the second ECO pass left -0.2 ps at FF
# on a scan path whose only gate, a hold buffer, was already at R.
proc slower {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt]} {
        return ""
    }
    foreach next [dict get {SL {L R} L {R} R {}} $vt] {
        set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
        if {$candidate ne "NULL" && [$candidate getWidth] == [$master getWidth]
                && [$candidate getHeight] == [$master getHeight]} {
            return $candidate
        }
    }
    return ""
}
proc worst_hold_path {} {
    set fast [lindex $::corners end]
    set text [sta::redirect_string_begin
        report_checks -path_delay min -scenes $fast -sort_by_slack -group_path_count 1 -digits 3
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
        puts "swap: FAIL  no slack in the worst hold path report"
        exit 1
    }
    return [list $slack $cells]
}
# SWAP_HOLD_STEPS bounds the swaps, 40 unless set. In top-route-k the SRAM
# write data registers missed hold at FF one path each, and 40 swaps left
# -2.7 ps.
if {[info exists ::env(SWAP_HOLD_MARGIN)]} {
    set refused {}
    set hold_steps [expr {[info exists ::env(SWAP_HOLD_STEPS)] ? $::env(SWAP_HOLD_STEPS) : 40}]
    for {set step 0} {$step < $hold_steps} {incr step} {
        lassign [worst_hold_path] slack cells
        if {$slack >= $::env(SWAP_HOLD_MARGIN)} {
            break
        }
        set best ""
        foreach entry $cells {
            lassign $entry delay name pin master
            if {[regexp {^ICG} $master] || $name in $refused} {
                continue
            }
            set inst [find_instance $name]
            if {$inst eq "NULL"} {
                continue
            }
            set mterm [[$inst getMaster] findMTerm $pin]
            if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} {
                continue
            }
            set next [slower [$inst getMaster]]
            if {$next ne ""} {
                set best [list $inst $next $name]
                break
            }
        }
        if {$best eq ""} {
            puts [format "swap: worst hold path at %.1f ps has no cell left to swap" $slack]
            break
        }
        lassign $best inst next name
        set old [[$inst getMaster] getName]
        lassign [worst_path] setup_before setup_cells
        replace_cell [$inst getName] [$next getName]
        lassign [worst_path] setup_slack setup_cells
        if {$setup_slack < $margin && $setup_slack < $setup_before} {
            replace_cell [$inst getName] $old
            lappend refused $name
            puts [format "swap: %s %s kept, since the swap took setup to %.1f ps" [$inst getName] $old $setup_slack]
            continue
        }
        puts [format "swap: %s %s to %s on the worst hold path at %.1f ps" [$inst getName] $old [$next getName] $slack]
        incr swapped
    }
}

# Then the port registers' clock, where PORT_SKEW_TARGET (ps) is set: while
# a register on a port path is clocked more than that before the mean of all
# registers at the slow corner, derated, the highest cell of its clock path
# that clocks port registers alone takes a slower threshold of the same
# outline. A swap that does not make the earliest port register later, or
# that takes setup below SWAP_SETUP_MARGIN or hold below zero where they were
# above, is taken back. In tile-route-f the result port's output buffer was
# clocked 246.7 to 261.4 ps at SS against a mean of 295.2 ps, where the
# sign-off allows 45.2 ps.
proc clock_loads {inst} {
    set loads {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach load [[$term getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}
proc clocked_registers {inst} {
    set registers {}
    foreach load [clock_loads $inst] {
        if {[regexp {^(BUF|INV|CKINV|ICG)} [[$load getMaster] getName]]} {
            lappend registers {*}[clocked_registers $load]
        } else {
            lappend registers [$load getName]
        }
    }
    return $registers
}
proc clock_driver {inst} {
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getMTerm] getName] in {CLK A}} {
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getInst]
                }
            }
        }
    }
    return ""
}
if {[info exists ::env(PORT_SKEW_TARGET)]} {
    set register_pins [all_registers -edge_triggered -clock_pins]
    set registers [dict create]
    foreach cell [all_registers -edge_triggered] {
        dict set registers [get_full_name $cell] 1
    }
    # scan ports only shift, so they make no port registers
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set port_names {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] && [dict exists $registers [get_full_name $cells]]} {
            lappend port_names [get_full_name $cells]
        }
    }
    set port_names [lsort -unique $port_names]
    set port_set [dict create]
    foreach name $port_names {
        dict set port_set [string map {[ \\[ ] \\]} $name] 1
        dict set port_set $name 1
    }
    proc port_arrivals {} {
        set all {}
        set ports {}
        foreach pin $::register_pins {
            set time [get_property $pin arrival_max_rise]
            if {![string is double -strict $time] || abs($time) > 1e6} {
                continue
            }
            lappend all $time
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $::port_set $cell]} {
                lappend ports [list $cell $time]
            }
        }
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all]] / [llength $all]}]
        return [list $mean [lsort -real -index 1 $ports]]
    }
    lassign [port_arrivals] mean ports
    puts [format "swap: %d port registers, earliest %.1f ps at %s, mean of all registers %.1f ps at %s" \
        [llength $ports] [lindex $ports 0 1] [lindex $ports 0 0] $mean $slow]
    set refused {}
    for {set step 0} {$step < 12} {incr step} {
        lassign [port_arrivals] mean ports
        lassign [lindex $ports 0] earliest_name earliest
        if {$mean - $earliest <= $::env(PORT_SKEW_TARGET)} {
            break
        }
        # the highest clock cell above the earliest port register that clocks port registers alone
        set inst [find_instance $earliest_name]
        set best ""
        set cell [clock_driver $inst]
        while {$cell ne "" && [regexp {^(BUF|INV|CKINV|ICG)} [[$cell getMaster] getName]]} {
            set alone 1
            foreach name [clocked_registers $cell] {
                if {![dict exists $port_set $name]} {
                    set alone 0
                    break
                }
            }
            if {!$alone} {
                break
            }
            if {[slower [$cell getMaster]] ne "" && [$cell getName] ni $refused} {
                set best $cell
            }
            set cell [clock_driver $cell]
        }
        if {$best eq ""} {
            puts [format "swap: port register %s at %.1f ps has no clock cell left to swap" $earliest_name $earliest]
            break
        }
        set old [[$best getMaster] getName]
        set next [[slower [$best getMaster]] getName]
        lassign [worst_path] setup_before setup_cells
        set hold_before [worst_hold]
        replace_cell [$best getName] $next
        lassign [port_arrivals] new_mean new_ports
        lassign [worst_path] setup_after setup_cells
        set hold_after [worst_hold]
        if {[lindex $new_ports 0 1] <= $earliest + 0.1
                || ($setup_after < $margin && $setup_after < $setup_before)
                || ($hold_after < 0 && $hold_after < $hold_before)} {
            replace_cell [$best getName] $old
            lappend refused [$best getName]
            puts [format "swap: %s %s kept, since the swap gave the earliest port register %.1f ps, setup %.1f ps, hold %.1f ps" \
                [$best getName] $old [lindex $new_ports 0 1] $setup_after [expr {1e12 * $hold_after}]]
            continue
        }
        puts [format "swap: %s %s to %s on the clock of %d port registers, earliest from %.1f to %.1f ps against a mean of %.1f ps" \
            [$best getName] $old $next [llength [clocked_registers $best]] $earliest [lindex $new_ports 0 1] $new_mean]
        incr swapped
    }
    lassign [port_arrivals] mean ports
    puts [format "swap: earliest port register %.1f ps, %.1f ps before the mean" [lindex $ports 0 1] [expr {$mean - [lindex $ports 0 1]}]]
}

# Last, useful skew, where SWAP_SKEW_STEPS is set: while the worst setup
# path at the slow corner misses SWAP_SETUP_MARGIN, each of these moves is
# tried on its own and the one that raises the worst setup most is kept: a
# clock cell that only the capturing register's clock passes takes a slower
# threshold, one that only the launching register's clock passes takes a
# faster one, and a cell of the data path takes a faster one. Once no such
# move raises it, the launching register may take a faster one as well.
# A move that takes hold at any corner below SWAP_HOLD_MARGIN where it was
# above, or that spreads the port registers' clock past PORT_SKEW_TARGET
# where it was within, is not kept. In tile-route-h the second ECO pass left
# -42.6 ps at SS on 260 paths from npv.ready_select to npv.norm, which every
# cell at SL already: the capture was clocked through a clock gate at
# 271.3 ps and the launch on the free tree at 321.9 ps.
proc clock_chain {inst} {
    set chain {}
    set cell [clock_driver $inst]
    while {$cell ne "" && [regexp {^(BUF|INV|CKINV|ICG)} [[$cell getMaster] getName]]} {
        lappend chain $cell
        set cell [clock_driver $cell]
    }
    return $chain
}
# the port registers' clock before and after the mean of all registers
proc port_offsets {} {
    if {![info exists ::port_set]} {
        return {0 0}
    }
    lassign [port_arrivals] mean ports
    return [list [expr {$mean - [lindex $ports 0 1]}] [expr {[lindex $ports end 1] - $mean}]]
}
proc worst_ends {} {
    set path [lindex [find_timing_paths -path_delay max -scenes $::slow -sort_by_slack -group_path_count 1] 0]
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cells [get_cells -quiet -of_objects $pin]
        lappend ends [expr {[llength $cells] ? [find_instance [get_full_name $cells]] : "NULL"}]
    }
    return $ends
}
if {[info exists ::env(SWAP_SKEW_STEPS)]} {
    restore_constraints
    set hold_margin [expr {[info exists ::env(SWAP_HOLD_MARGIN)] ? 1e-12 * $::env(SWAP_HOLD_MARGIN) : 0}]
    set port_limit [expr {[info exists ::env(PORT_SKEW_TARGET)] ? $::env(PORT_SKEW_TARGET) : 1e9}]
    set refused {}
    set registers 0
    for {set step 0} {$step < $::env(SWAP_SKEW_STEPS)} {incr step} {
        lassign [worst_path] slack cells
        if {$slack >= $margin} {
            break
        }
        lassign [worst_ends] launch capture
        set launch_chain [expr {$launch eq "NULL" ? {} : [clock_chain $launch]}]
        set capture_chain [expr {$capture eq "NULL" ? {} : [clock_chain $capture]}]
        set moves {}
        foreach cell $capture_chain {
            if {$cell ni $launch_chain && [slower [$cell getMaster]] ne ""} {
                lappend moves [list $cell [slower [$cell getMaster]] "capture clock"]
            }
        }
        foreach cell $launch_chain {
            if {$cell ni $capture_chain && [faster [$cell getMaster]] ne ""} {
                lappend moves [list $cell [faster [$cell getMaster]] "launch clock"]
            }
        }
        if {$registers && $launch ne "NULL" && [regexp {^(SDF|DFF)} [[$launch getMaster] getName]] && [faster [$launch getMaster]] ne ""} {
            lappend moves [list $launch [faster [$launch getMaster]] "launch register"]
        }
        foreach entry [lsort -real -decreasing -index 0 $cells] {
            lassign $entry delay name pin master
            if {[regexp {^(SDF|DFF|ICG)} $master]} {
                continue
            }
            set inst [find_instance $name]
            if {$inst eq "NULL"} {
                continue
            }
            set mterm [[$inst getMaster] findMTerm $pin]
            if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT" && [faster [$inst getMaster]] ne ""} {
                lappend moves [list $inst [faster [$inst getMaster]] "data"]
            }
        }
        set hold_before [worst_hold]
        lassign [port_offsets] early_before late_before
        set ranked {}
        foreach move $moves {
            lassign $move inst next kind
            if {[$inst getName] in $refused} {
                continue
            }
            set old [[$inst getMaster] getName]
            replace_cell [$inst getName] [$next getName]
            lassign [worst_path] after after_cells
            set hold_after [worst_hold]
            lassign [port_offsets] early_after late_after
            replace_cell [$inst getName] $old
            if {$hold_after < $hold_margin && $hold_after < $hold_before} {
                continue
            }
            if {($early_after > $port_limit && $early_after > $early_before + 0.05)
                    || ($late_after > $port_limit && $late_after > $late_before + 0.05)} {
                continue
            }
            if {$after > $slack + 0.05} {
                lappend ranked [list $after $move]
            }
        }
        # The port budgets count from the mean clock arrival, which the SDC
        # takes when it is read, so the best move is judged again with the
        # constraints read anew.
        set best ""
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            lassign $entry estimate move
            lassign $move inst next kind
            set old [[$inst getMaster] getName]
            replace_cell [$inst getName] [$next getName]
            restore_constraints
            lassign [worst_path] after after_cells
            if {$after > $slack + 0.05 && ([worst_hold] >= $hold_margin || [worst_hold] >= $hold_before)} {
                set best $move
                set best_slack $after
                break
            }
            replace_cell [$inst getName] $old
            restore_constraints
            lappend refused [$inst getName]
            puts [format "swap: %s %s kept, since with the constraints read anew the worst setup is %.1f ps" [$inst getName] $old $after]
        }
        if {$best eq "" && !$registers} {
            puts [format "swap: worst setup path at %.1f ps has no skew or data move left that raises it; launching registers join the moves" $slack]
            set registers 1
            continue
        }
        if {$best eq ""} {
            puts [format "swap: worst setup path at %.1f ps has no move left that raises it" $slack]
            break
        }
        lassign $best inst next kind
        lappend refused [$inst getName]
        puts [format "swap: %s to %s on the %s of the worst setup path, from %.1f to %.1f ps" \
            [$inst getName] [$next getName] $kind $slack $best_slack]
        incr swapped
    }
}

lassign [worst_path] slack cells
puts [format "swap: worst setup at %s %.1f ps, worst hold %.1f ps" $slow $slack [expr {1e12 * [worst_hold]}]]

write_db $results/5_5_swap.odb
puts "swap: wrote $results/5_5_swap.odb"
