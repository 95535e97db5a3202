# Scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split a list of {x y payload} items across the longer side of their box,
# in proportion to the number of groups on each side, until no group has
# more than limit items.
proc split_groups {items limit} {
    set groups [expr {([llength $items] + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_groups [lrange $sorted $cut end] $limit]]
}
proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}
proc pin_item {pin} {
    global dbu
    lassign [$pin getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
}
# Drive one group of pins, which share a net, from a new buffer at their
# centroid.
proc drive_group {items cell name} {
    global block dbu
    set master [[ord::get_db] findMaster $cell]
    lassign [centroid $items] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set input [[lindex $items 0 2] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    foreach item $items {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return [pin_item [$inst findITerm A]]
}

# find the net below the port buffer
set port_net [[$block findBTerm scan_en] getNet]
set trunk_net $port_net
set port_loads [lmap pin [$port_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    foreach pin [[[lindex $port_loads 0] getInst] getITerms] {
        if {[$pin isOutputSignal]} {
            set trunk_net [$pin getNet]
        }
    }
}

# Gather the scan enable loads below the earlier repair's buffers, then
# remove those buffers. Every load goes back on the trunk net.
set old_buffers {}
set loads {}
set queue [list $trunk_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            error "scan enable: inverter [$inst getName] on the tree"
        }
        if {[regexp {^(BUF|HB)} $master]} {
            lappend old_buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            lappend loads $pin
        }
    }
}
foreach pin $loads {
    if {[$pin getNet] ne $trunk_net} {
        $pin disconnect
        $pin connect $trunk_net
    }
}
set old_nets {}
foreach inst $old_buffers {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend old_nets [$pin getNet]
        }
    }
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $old_buffers] earlier buffers removed, [llength $loads] loads on [$trunk_net getName]"

# Sort the loads into register file banks (slot and row) and the rest.
set banks {}
set others {}
foreach pin $loads {
    if {[regexp {^wrf\.slot\\?\[(\d+)\\?\]\.row\\?\[(\d+)\\?\]\.} [[$pin getInst] getName] -> slot row]} {
        dict lappend banks "${slot}_$row" [pin_item $pin]
    } else {
        lappend others [pin_item $pin]
    }
}
if {![dict size $banks]} {
    error "scan enable: no register file bank among the scan enable loads"
}
set regions {}
foreach bank [lsort [dict keys $banks]] {
    lappend regions "bank_$bank" [dict get $banks $bank]
}
set count 0
foreach group [split_groups $others $::env(SCAN_ENABLE_REGION_LOADS)] {
    lappend regions "group_[incr count]" $group
}

# Buffer each region in three levels: leaves of at most
# SCAN_ENABLE_LEAF_LOADS pins beside them, branches of at most
# SCAN_ENABLE_BRANCH_FANOUT leaves, and one region buffer at the centroid of
# its branches. The branches keep the region net short: on the global route
# estimate a region buffer that drove all 28 leaves of a bank directly saw
# 221 ps at its far leaf, mostly wire.
lassign $::env(SCAN_ENABLE_CELLS) leaf_cell region_cell trunk_cell root_cell
set region_inputs {}
set leaves 0
set branches 0
foreach {region items} $regions {
    set leaf_inputs {}
    set index 0
    foreach group [split_groups $items $::env(SCAN_ENABLE_LEAF_LOADS)] {
        lappend leaf_inputs [drive_group $group $leaf_cell scan_enable_${region}_leaf_[incr index]]
    }
    incr leaves $index
    set branch_inputs {}
    set index 0
    foreach group [split_groups $leaf_inputs $::env(SCAN_ENABLE_BRANCH_FANOUT)] {
        lappend branch_inputs [drive_group $group $region_cell scan_enable_${region}_branch_[incr index]]
    }
    incr branches $index
    lappend region_inputs [drive_group $branch_inputs $region_cell scan_enable_$region]
    puts "scan enable: $region, [llength $items] loads on [llength $leaf_inputs] leaves and $index branches"
}

# join the regions through trunk buffers and one root
set trunk_inputs {}
set index 0
foreach group [split_groups $region_inputs $::env(SCAN_ENABLE_TRUNK_FANOUT)] {
    lappend trunk_inputs [drive_group $group $trunk_cell scan_enable_trunk_[incr index]]
}
drive_group $trunk_inputs $root_cell scan_enable_root
puts "scan enable: 1 root, $index trunks, [expr {[llength $regions] / 2}] regions, $branches branches, $leaves leaves"

# legalize the new buffers
detailed_placement

# Size for slew with the case analysis on scan_en lifted, since a constant
# net has no slew. Every buffer that drives a pin slower than
# SCAN_ENABLE_SLEW moves up one size. The target sits well below the limit
# because the routed wires come out slower than the placement estimate.
unset_case_analysis [get_ports scan_en]
set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
for {set pass 1} {1} {incr pass} {
    estimate_parasitics -placement
    set worst 0.0
    set slow {}
    foreach inst [$block getInsts] {
        if {![string match scan_enable_* [$inst getName]]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets [$inst getName]_net] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $::env(SCAN_ENABLE_SLEW)} {
                dict set slow [$inst getName] $inst
            }
        }
    }
    puts [format "scan enable: pass %d, worst slew %.1f ps, %d buffers over %s ps" \
        $pass $worst [dict size $slow] $::env(SCAN_ENABLE_SLEW)]
    if {![dict size $slow]} {
        break
    }
    if {$pass == 4} {
        error "scan enable: [dict size $slow] buffers still over $::env(SCAN_ENABLE_SLEW) ps after sizing"
    }
    dict for {name inst} $slow {
        regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> size kit
        set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
        if {[lsearch -exact $sizes $size] >= 0 && $next ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $next$kit]
        }
    }
    detailed_placement
}

# restore the constraints
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
