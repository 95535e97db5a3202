# Top clock pins and register tree delay

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# pin that carries the clock into a tree cell
proc tree_input {inst} {
    foreach name {A CLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return NULL
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    return [list $x $y]
}

# Wire from a driver at (x0, y0) to a load at (x1, y1), in database units.
# Repeaters of the last TILE_TREE_BUFFERS cell split it into equal spans of
# at most span um. Returns the net that reaches the load.
proc tree_leg {net x0 y0 x1 y1 span prefix} {
    global block dbu
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set spans [expr {max(1, int(ceil(double($length) / ($span * $dbu))))}]
    set master [[ord::get_db] findMaster [lindex $::env(TILE_TREE_BUFFERS) end]]
    for {set i 1} {$i < $spans} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $spans}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $spans}]
        set net [tree_buffer $net $master $x $y $prefix]
    }
    return $net
}

proc tree_buffer {net master x y prefix} {
    global block
    set name "${prefix}_[incr ::tree_count($prefix)]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}

# The clock enters the tree builder's trees through a chain of single
# buffers from the port. The SRAM branch starts where that chain forks.
set port_net [[$block findBTerm clk] getNet]
set fork $port_net
while 1 {
    set loads {}
    foreach pin [$fork getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        break
    }
    set fork [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
if {$fork eq $port_net} {
    set port_box [[$block findBTerm clk] getBBox]
    set fork_xy [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMin]]
} else {
    set fork_xy [pin_xy [$fork getFirstOutput]]
}

# Give the SRAMs a branch of their own from the fork: a leg to a buffer
# above their middle, a buffer above each row of clock pins, and a buffer
# beside each pin. The branch loads the register tree with one buffer input
# only, so the tree builder's balance holds, and it is delayed below to
# stand CTS_SRAM_LEAD ps ahead of the registers. In top-route-c six SRAM
# buffers hung on one register tree net, with their wires, put its leaves
# 50 to 65 ps after the mean of the top's registers at SS.
if {[llength $srams]} {
    set rise [expr {round($::env(TILE_TREE_RISE) * $dbu)}]
    set span $::env(SRAM_TREE_SPAN)
    set root_master [[ord::get_db] findMaster [lindex $::env(TILE_TREE_BUFFERS) 0]]
    set rows [dict create]
    set sum_x 0
    foreach entry $srams {
        lassign [pin_xy [[lindex $entry 0] findITerm clk]] x y
        dict lappend rows $y $entry
        set sum_x [expr {$sum_x + $x}]
    }
    set center_x [expr {$sum_x / [llength $srams]}]
    set top_y [expr {[tcl::mathfunc::max {*}[dict keys $rows]] + $rise}]
    lassign $fork_xy x0 y0
    set root_net [tree_buffer [tree_leg $fork $x0 $y0 $center_x $top_y $span sram_clock] $root_master \
        $center_x $top_y sram_clock]

    # Drive each pin through a buffer of its own beside it, so that the
    # 25 fF clock pins stay off the branch. The buffer is the largest tree
    # buffer: in top-route-b the smallest one took 84 ps at FF to drive the
    # pin (run top-signoff-2t).
    dict for {row_y entries} $rows {
        set x [mean [lmap entry $entries {lindex [pin_xy [[lindex $entry 0] findITerm clk]] 0}]]
        set y [expr {$row_y + $rise}]
        set row_net [tree_buffer [tree_leg $root_net $center_x $top_y $x $y $span sram_clock] $root_master \
            $x $y sram_clock]
        foreach entry $entries {
            set sram [lindex $entry 0]
            set pin [$sram findITerm clk]
            lassign [pin_xy $pin] x y
            set buffer [tree_buffer $row_net [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]] \
                $x $y [$sram getName]_clock]
            $pin connect $buffer
        }
    }
    puts "cts: [llength $srams] SRAM clock pins on a branch from [$fork getName]"
}

# The tile clock pins lie in one row along the tiles' north edge. A binary
# tree from the clock port reaches them: each buffer stands TILE_TREE_RISE um
# above the pins, midway between the first and last pin of its half, and a
# last buffer stands above each pin. Every path has the same cells and the
# same spans of wire, no longer than TILE_TREE_SPAN um. In top-route-c the
# unbroken legs of up to 187 um were routed on different layers and with
# detours (tile_clock_3_net 120.5 um against 102.9 um for its twin), which
# spread the routed pins by 27 ps at SS.
proc tile_pin_xy {inst} {
    set box [$inst getBBox]
    set master [$inst getMaster]
    foreach mpin [[$master findMTerm clk] getMPins] {
        foreach shape [$mpin getGeometry] {
            set point [list [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}] \
                [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]]
        }
    }
    return $point
}
proc tile_tree {net x0 y0 tiles level} {
    global dbu
    set cell [lindex $::env(TILE_TREE_BUFFERS) [expr {min($level, [llength $::env(TILE_TREE_BUFFERS)] - 1)}]]
    set rise [expr {round($::env(TILE_TREE_RISE) * $dbu)}]
    if {[llength $tiles] == 1} {
        lassign [tile_pin_xy [lindex $tiles 0]] x y
        set out [tree_buffer [tree_leg $net $x0 $y0 $x [expr {$y + $rise}] $::env(TILE_TREE_SPAN) tile_clock] \
            [[ord::get_db] findMaster $cell] $x [expr {$y + $rise}] tile_clock]
        [[lindex $tiles 0] findITerm clk] connect $out
        return
    }
    lassign [tile_pin_xy [lindex $tiles 0]] xa ya
    lassign [tile_pin_xy [lindex $tiles end]] xb yb
    set x [expr {($xa + $xb) / 2}]
    set y [expr {max($ya, $yb) + $rise}]
    set out [tree_buffer [tree_leg $net $x0 $y0 $x $y $::env(TILE_TREE_SPAN) tile_clock] [[ord::get_db] findMaster $cell] \
        $x $y tile_clock]
    set half [expr {[llength $tiles] / 2}]
    tile_tree $out $x $y [lrange $tiles 0 [expr {$half - 1}]] [expr {$level + 1}]
    tile_tree $out $x $y [lrange $tiles $half end] [expr {$level + 1}]
}

# The register tree's roots are the port's loads other than the tile tree.
set register_roots {}
foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend register_roots $pin
    }
}
if {[llength $tiles]} {
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [tile_pin_xy $a] 0] - [lindex [tile_pin_xy $b] 0]}
    }}} $tiles]
    set port_box [[$block findBTerm clk] getBBox]
    tile_tree $port_net [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMin] $ordered 0
    puts "cts: $::tree_count(tile_clock) buffers drive the [llength $tiles] tile clock pins"

    # Give the tile tree's nets double spacing on M4 and M5, so that the
    # global router keeps every leg on one layer. Without the rule it put twin
    # legs on M4 and M6. The width stays the default, because M4 and M5 are
    # RECTONLY: at 48 nm the wires met the 24 nm tile pins in shapes that the
    # detailed router could not repair (21 Rect Only violations left in trial
    # top-h try6).
    create_ndr -name tile_clock -spacing {M4:M5 0.048}
    foreach net [$block getNets] {
        if {[string match tile_clock_*_net [$net getName]]} {
            assign_ndr -ndr tile_clock -net [$net getName]
        }
    }
}

# legalize the tree buffers
detailed_placement

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

if {[llength $tiles]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set tile_pins [get_pins u_tile*/clk]
    set sram_pins {}
    foreach entry $srams {
        lappend sram_pins [sta::find_pin [pin_name [[lindex $entry 0] findITerm clk]]]
    }
    set register_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
        if {![string match u_tile* [get_full_name $pin]] && ![string match *u_macro* [get_full_name $pin]]} {
            lappend register_pins $pin
        }
    }

    # Delay the register tree at its root until its latest register stands
    # TILE_INNER_LATENCY after the tile pins' mean arrival at the slow
    # corner, the middle of the tiles' own register window.
    set delays 0
    while 1 {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set tile_mean [mean [lmap pin $tile_pins {arrival $pin}]]
        set register_times [lmap pin $register_pins {arrival $pin}]
        set target [expr {$tile_mean + $::env(TILE_INNER_LATENCY)}]
        set latest [tcl::mathfunc::max {*}$register_times]
        puts [format "cts: tile clock pins at %.1f ps, top registers at %.1f to %.1f ps (%d delay buffers)" \
            $tile_mean [tcl::mathfunc::min {*}$register_times] $latest $delays]
        if {$latest >= $target - $::env(CTS_BALANCE_TOLERANCE) || $delays >= $::env(TILE_DELAY_LIMIT)} {
            break
        }
        lassign [pin_xy [lindex $register_roots 0]] x y
        set root_pins [lmap pin $register_roots {sta::find_pin [pin_name $pin]}]
        # Nets are named apart from their buffers: a net named as an
        # instance loses its parasitics in the SPEF name map, and the ECO of
        # top-route-d saw 61 clock_pad nets bare.
        insert_buffer -buffer_cell $::env(TILE_DELAY_BUFFER) -load_pins $root_pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
        # the new buffer drives the old roots
        set driver [[[lindex $register_roots 0] getNet] getFirstOutput]
        set register_roots [list [tree_input [$driver getInst]]]
        incr delays
    }

    # Then bring every early part of the register tree up to the latest
    # register, or to the target if that is later, and the SRAMs to
    # CTS_SRAM_LEAD ps ahead of that. Each round puts one delay buffer in
    # front of the topmost tree cell whose sinks are all early by more than
    # CTS_BALANCE_TOLERANCE ps, or in front of early sinks on a net whose
    # other sinks are not.
    set register_target [expr {max($target, $latest)}]
    set sram_target [expr {$register_target - $::env(CTS_SRAM_LEAD)}]
    set tolerance $::env(CTS_BALANCE_TOLERANCE)
    set padded 0
    for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max

        # least margin below each net, and the net above each net
        set margin [dict create]
        set parent [dict create]
        set sinks [dict create]
        foreach {pins goal} [list $register_pins $register_target $sram_pins $sram_target] {
            foreach pin $pins {
                set early [expr {$goal - [arrival $pin]}]
                set net [[sta::sta_to_db_pin $pin] getNet]
                dict lappend sinks [$net getName] [list $pin $early]
                while {$net ne $port_net} {
                    set name [$net getName]
                    if {![dict exists $margin $name] || $early < [dict get $margin $name]} {
                        dict set margin $name $early
                    }
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} {
                        break
                    }
                    set input [tree_input [$driver getInst]]
                    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                        break
                    }
                    dict set parent $name [list [$input getNet] $input]
                    set net [$input getNet]
                }
            }
        }

        set inserted 0
        dict for {name early} $margin {
            set above [expr {[dict exists $parent $name] ? [dict get $parent $name] : ""}]
            set whole [expr {$early > $tolerance && $above ne ""}]
            if {$whole && [[lindex $above 0] getName] in [dict keys $margin] \
                    && [dict get $margin [[lindex $above 0] getName]] > $tolerance} {
                # a net above is early as a whole
                set whole 0
            }
            if {$whole} {
                set load [lindex $above 1]
                lassign [pin_xy $load] x y
                insert_buffer -buffer_cell $::env(TILE_DELAY_BUFFER) -load_pins [sta::find_pin [pin_name $load]] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clock_pad -net_name clock_pad_net
                incr inserted
            } elseif {$early <= $tolerance && [dict exists $sinks $name]} {
                set group {}
                foreach entry [dict get $sinks $name] {
                    if {[lindex $entry 1] > $tolerance} {
                        lappend group [lindex $entry 0]
                    }
                }
                # At most CTS_PAD_FANOUT sinks a padding buffer, in order of
                # position: in top-route-e one BUFx4 drove 30 registers of
                # the merge at 83.6 ps of slew at TT, against 60 ps.
                set group [lsort -command {apply {{a b} {
                    lassign [pin_xy [sta::sta_to_db_pin $a]] xa ya
                    lassign [pin_xy [sta::sta_to_db_pin $b]] xb yb
                    expr {$xa == $xb ? $ya - $yb : $xa - $xb}
                }}} $group]
                set chunks [expr {([llength $group] + $::env(CTS_PAD_FANOUT) - 1) / $::env(CTS_PAD_FANOUT)}]
                for {set chunk 0} {$chunk < $chunks} {incr chunk} {
                    set part [lrange $group [expr {$chunk * [llength $group] / $chunks}] \
                        [expr {($chunk + 1) * [llength $group] / $chunks - 1}]]
                    lassign [pin_xy [sta::sta_to_db_pin [lindex $part 0]]] x y
                    insert_buffer -buffer_cell $::env(TILE_DELAY_BUFFER) -load_pins $part \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name clock_pad -net_name clock_pad_net
                    incr inserted
                }
            }
        }
        if {!$inserted} {
            break
        }
        incr padded $inserted
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set register_times [lmap pin $register_pins {arrival $pin}]
    set sram_times [lmap pin $sram_pins {arrival $pin}]
    puts [format "cts: %d pad buffers in %d rounds, top registers at %.1f to %.1f ps (target %.1f)" \
        $padded $round [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $register_target]
    if {[llength $sram_times]} {
        puts [format "cts: SRAM clock pins at %.1f to %.1f ps (target %.1f)" \
            [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $sram_target]
    }
    detailed_placement
}
