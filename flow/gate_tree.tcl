# Clock gates on the register tree

# The tree builder puts the clock gates on a macro tree of its own that meets
# the register tree only at the clock port. Every path between a gated and an
# ungated register then carries the 5% derate on both whole trees, about
# 45 ps at SS, which decided the tile's worst paths (5_1_grt after
# tile-route-c: bnd.phase_row to the gated bnd.phase.turn.x_turned at
# -53.3 ps, the launch clock at 314.8 ps and the capture clock at 269.4 ps).
# Each clock gate is hung instead, through a buffer of its own, on the
# register tree net whose arrival puts the gate's registers at the ungated
# registers' mean, so that both share the tree down to that net.
proc tree_net_loads {net} {
    set buffers {}
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend buffers $out
            }
        } else {
            lappend sinks $pin
        }
    }
    return [list $buffers $sinks]
}
proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
proc mean_arrival_of {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $names]}]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take out the delay buffers that the tree builder put at the register
# tree's root to match the macro tree, which goes below.
set delays {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delays [$inst getName]
    }
}
if {[llength $delays]} {
    remove_buffers {*}$delays
    estimate_parasitics -placement
}
puts "cts: [llength $delays] delay buffers removed from the tree"

# walk the tree from the port: the nets above a clock gate, the register
# tree's nets, and the registers behind each gate
set port_net [[$block findBTerm clk] getNet]
set order {}
set children [dict create]
set gates_on [dict create]
set queue [list $port_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend order $net
    lassign [tree_net_loads $net] buffers sinks
    dict set children $net $buffers
    set count 0
    foreach pin $sinks {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            incr count
        }
    }
    dict set gates_on $net $count
    lappend queue {*}$buffers
}
foreach net [lreverse $order] {
    foreach child [dict get $children $net] {
        dict incr gates_on $net [dict get $gates_on $child]
    }
}

set gate_sinks [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        lassign [tree_net_loads $net] buffers pins
        lappend queue {*}$buffers
        foreach pin $pins {
            lappend sinks [pin_name $pin]
            dict set gated [pin_name $pin] 1
        }
    }
    if {[llength $sinks]} {
        dict set gate_sinks $inst $sinks
    }
}
set ungated {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set name [pin_name [sta::sta_to_db_pin $pin]]
    if {![dict exists $gated $name]} {
        lappend ungated $name
    }
}
set target [mean_arrival_of $ungated]
puts [format "cts: %d clock gates behind %d registers, %d ungated registers at %.1f ps on average" \
    [dict size $gate_sinks] [dict size $gated] [llength $ungated] $target]

# candidate nets: register tree nets that drive buffers, with their arrival
set candidates {}
foreach net $order {
    if {$net eq $port_net || [dict get $gates_on $net] > 0} {
        continue
    }
    set buffers [dict get $children $net]
    if {![llength $buffers]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads [pin_name $pin]
        }
    }
    lappend candidates [list $net [mean_arrival_of $loads] $x $y]
}
puts "cts: [llength $candidates] register tree nets can take a clock gate"

# Choose for each gate the register tree net whose arrival, with a driver
# buffer and the gate's own subtree, puts its registers nearest the ungated
# mean; distance costs GATE_HANG_DISTANCE_COST ps a micron.
set driver_master [[ord::get_db] findMaster $::env(GATE_HANG_BUFFER)]
set lead $::env(GATE_HANG_LEAD)
set per_um $::env(GATE_HANG_DISTANCE_COST)
set groups [dict create]
dict for {gate sinks} $gate_sinks {
    set clock_pin [$gate findITerm CLK]
    set subtree [expr {[mean_arrival_of $sinks] - [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise]}]
    set want [expr {$target - $subtree - $lead}]
    lassign [$clock_pin getAvgXY] found gx gy
    set best ""
    set best_cost inf
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
        set cost [expr {abs($arrival - $want) + $per_um * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    dict lappend groups [$best getName] [list $gate $gx $gy]
}
foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {[dict exists $groups [$net getName]]} {
        puts [format "cts: net %s at %.1f ps takes %d gates" [$net getName] $arrival [llength [dict get $groups [$net getName]]]]
    }
}

# Drive the gates of each chosen net through local trunks of at most
# GATE_TRUNK_FANOUT drivers, each driver on at most GATE_HANG_FANOUT gates,
# neighbours by position, every buffer at the centroid of what it drives.
proc gate_centroid {members} {
    set sx 0
    set sy 0
    foreach member $members {
        incr sx [lindex $member 1]
        incr sy [lindex $member 2]
    }
    return [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}
proc chunks {members size} {
    set count [expr {int(ceil(double([llength $members]) / $size))}]
    set step [expr {int(ceil(double([llength $members]) / $count))}]
    set result {}
    for {set first 0} {$first < [llength $members]} {incr first $step} {
        lappend result [lrange $members $first [expr {$first + $step - 1}]]
    }
    return $result
}
proc clock_buffer {master name input x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}
set fanout $::env(GATE_HANG_FANOUT)
set trunk_size [expr {$fanout * $::env(GATE_TRUNK_FANOUT)}]
set trunk_master [[ord::get_db] findMaster $::env(GATE_TRUNK_BUFFER)]
set drivers 0
set trunks 0
dict for {net_name members} $groups {
    set branch [$block findNet $net_name]
    set rows [chunks [lsort -integer -index 2 $members] $trunk_size]
    foreach row $rows {
        lassign [gate_centroid $row] tx ty
        set trunk_net [clock_buffer $trunk_master gate_trunk_[incr trunks] $branch $tx $ty]
        foreach cluster [chunks [lsort -integer -index 1 $row] $fanout] {
            lassign [gate_centroid $cluster] cx cy
            set out [clock_buffer $driver_master gate_clock_[incr drivers] $trunk_net $cx $cy]
            foreach member $cluster {
                set pin [[lindex $member 0] findITerm CLK]
                $pin disconnect
                $pin connect $out
            }
        }
    }
}
puts "cts: [dict size $gate_sinks] clock gates hung on [dict size $groups] register tree nets through $trunks trunks and $drivers drivers"

# remove the macro tree, which now drives nothing
set unloaded {}
foreach net $order {
    if {$net eq $port_net || [dict get $gates_on $net] == 0} {
        continue
    }
    foreach child [dict get $children $net] {
        lappend unloaded [[$child getFirstOutput] getInst]
    }
}
set names {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $unloaded $inst] >= 0} {
        lappend names [$inst getName]
    }
}
puts "cts: [llength $names] macro tree buffers to remove"
estimate_parasitics -placement
if {[llength $names]} {
    remove_buffers {*}$names
}
estimate_parasitics -placement
