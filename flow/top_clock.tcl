# Top clock pins and register tree delay

# Hang each SRAM clock pin on the ungated register tree, CTS_SRAM_LEAD
# buffers above the leaf net nearest to it, so that the SRAM is clocked early
# and its 50 ps hold comes out of the skew rather than out of hold buffers on
# every input.
proc pin_key {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
set register_clocks {}
foreach sink [all_registers -clock_pins] {
    dict set register_clocks [pin_key [sta::sta_to_db_pin $sink]] 1
}
foreach entry $srams {
    lassign $entry sram root

    # walk the buffers down from the clock root, noting each net's parent
    # and the registers that it clocks
    set parent [dict create [$root getName] ""]
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[dict exists $register_clocks [pin_key $pin]]} {
                dict lappend leaves [$net getName] $inst
            } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set parent [[$output getNet] getName] [$net getName]
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }

    # nearest leaf by its closest register
    set box [$sram getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    dict for {name registers} $leaves {
        foreach inst $registers {
            set place [$inst getBBox]
            set distance [expr {abs([$place xMin] - $x) + abs([$place yMin] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $name
            }
        }
    }
    if {$best eq ""} {
        error "cts: no ungated register tree found for [$sram getName]"
    }

    set net $best
    for {set level 0} {$level < $::env(CTS_SRAM_LEAD) && [dict get $parent $net] ne ""} {incr level} {
        set net [dict get $parent $net]
    }

    # Drive the pin through a buffer of its own beside it, so that the
    # 25 fF clock pins and their wires stay off the upper tree. The buffer is
    # the largest tree buffer: in top-route-b the smallest one took 84 ps at
    # FF to drive the pin, which put the SRAM 41 ps after the registers that
    # write it instead of ahead of them, and its write data missed hold by
    # 15.7 ps (run top-signoff-2t).
    set pin [$sram findITerm clk]
    $pin connect [$block findNet $net]
    lassign [$pin getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins [get_pins [$sram getName]/clk] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name [$sram getName]_clock_buffer -net_name [$sram getName]_clock
    puts "cts: [$sram getName] clocked from $net through its own buffer, $level stages above leaf $best"
}

# The tile clock pins lie in one row along the tiles' north edge. A binary
# tree from the clock port reaches them: each buffer stands TILE_TREE_RISE um
# above the pins, midway between the first and last pin of its half, so that
# every path has the same cells and the same wire lengths. TILE_TREE_BUFFERS
# names the cell of each level from the root; the last also serves as the
# repeater on long legs.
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
# A leg of wire from a driver at (x0, y0) to a load at (x1, y1), in
# database units: repeaters of the last level's cell split it into equal
# spans of at most TILE_TREE_SPAN um. Returns the net that reaches the load.
proc tile_leg {net x0 y0 x1 y1} {
    global block dbu
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set spans [expr {max(1, int(ceil(double($length) / ($::env(TILE_TREE_SPAN) * $dbu))))}]
    set master [[ord::get_db] findMaster [lindex $::env(TILE_TREE_BUFFERS) end]]
    for {set i 1} {$i < $spans} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $spans}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $spans}]
        set net [tile_buffer $net $master $x $y]
    }
    return $net
}
proc tile_buffer {net master x y} {
    global block
    set name "tile_clock_[incr ::tile_tree_count]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}
proc tile_tree {net x0 y0 tiles level} {
    global dbu
    if {[llength $tiles] == 1} {
        lassign [tile_pin_xy [lindex $tiles 0]] x y
        [[lindex $tiles 0] findITerm clk] connect [tile_leg $net $x0 $y0 $x $y]
        return
    }
    lassign [tile_pin_xy [lindex $tiles 0]] xa ya
    lassign [tile_pin_xy [lindex $tiles end]] xb yb
    set cell [lindex $::env(TILE_TREE_BUFFERS) [expr {min($level, [llength $::env(TILE_TREE_BUFFERS)] - 1)}]]
    set x [expr {($xa + $xb) / 2}]
    set y [expr {max($ya, $yb) + round($::env(TILE_TREE_RISE) * $dbu)}]
    set out [tile_buffer [tile_leg $net $x0 $y0 $x $y] [[ord::get_db] findMaster $cell] $x $y]
    set half [expr {[llength $tiles] / 2}]
    tile_tree $out $x $y [lrange $tiles 0 [expr {$half - 1}]] [expr {$level + 1}]
    tile_tree $out $x $y [lrange $tiles $half end] [expr {$level + 1}]
}
if {[llength $tiles]} {
    set port_net [[$block findBTerm clk] getNet]
    set register_roots {}
    foreach pin [$port_net getITerms] {
        if {[$pin isInputSignal]} {
            lappend register_roots $pin
        }
    }
    set ::tile_tree_count 0
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [tile_pin_xy $a] 0] - [lindex [tile_pin_xy $b] 0]}
    }}} $tiles]
    set port_box [[$block findBTerm clk] getBBox]
    tile_tree $port_net [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMin] $ordered 0
    puts "cts: $::tile_tree_count buffers drive the [llength $tiles] tile clock pins"
}

# legalize the tree buffers
detailed_placement

# Delay the register tree at its root until its registers' mean arrival
# stands TILE_INNER_LATENCY after the tile pins' mean arrival at the slow
# corner, the middle of the tiles' own register window, so that the top's
# registers fall into the window of the tiles' registers.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
if {[llength $tiles]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set tile_pins [get_pins u_tile*/clk]
    set register_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
        if {![string match u_tile* [get_full_name $pin]] && ![string match *u_macro* [get_full_name $pin]]} {
            lappend register_pins $pin
        }
    }
    set root_names {}
    foreach pin $register_roots {
        lappend root_names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set delays 0
    while 1 {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set tile_mean [mean_arrival $tile_pins]
        set register_mean [mean_arrival $register_pins]
        puts [format "cts: tile clock pins at %.1f ps, top registers at %.1f ps on average (%d delay buffers)" \
            $tile_mean $register_mean $delays]
        if {$register_mean >= $tile_mean + $::env(TILE_INNER_LATENCY) || $delays >= $::env(TILE_DELAY_LIMIT)} {
            break
        }
        lassign [[lindex $register_roots 0] getAvgXY] found x y
        insert_buffer -buffer_cell $::env(TILE_DELAY_BUFFER) -load_pins [get_pins $root_names] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_delay_$delays -net_name clock_delay_$delays
        # the new buffer drives the old root, under a name with a number added
        foreach pin [[[lindex $register_roots 0] getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set root_names [list "[[$pin getInst] getName]/A"]
            }
        }
        set register_roots [list [[$block findInst [lindex [split [lindex $root_names 0] /] 0]] findITerm A]]
        incr delays
    }
    detailed_placement
}
