# Floorplan and scan check

set level $::env(LEVEL)
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check-floorplan: pass  $message"
    } else {
        puts "check-floorplan: FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc dbu_of {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# the flow's settings against the targets
puts "check-floorplan: $level settings"
set top_layer [expr {$level eq "sqrd_tile" ? "M5" : "M7"}]
set chain_target [expr {$level eq "sqrd_tile" ? 4 : 6}]
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "top routing layer setting is $top_layer ($::env(MAX_ROUTING_LAYER))"
check {$::env(SCAN_CHAINS) == $chain_target} "scan chain setting is $chain_target ($::env(SCAN_CHAINS))"

# Measure the starting utilization on the floorplan, which holds the scan
# netlist before any repair buffer. The top is sized by its macros instead.
if {$level eq "sqrd_tile"} {
    check {$::env(CORE_UTILIZATION) == 0.58} "starting utilization setting is 58% ($::env(CORE_UTILIZATION))"
    puts "check-floorplan: floorplan $::env(FLOORPLAN_DB)"
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
    set block [[$floorplan_db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set start_cells $cell_area
    set start_core $core_area
}

# placed design
puts "check-floorplan: placed $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check-floorplan: die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]

# every cell inside the core
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
check {$outside == 0} "every instance lies inside the core ($outside outside)"

# Spares count in the starting utilization. The groups themselves are
# checked by scripts/check_spares.tcl.
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
if {$level eq "sqrd_tile"} {
    set start [expr {100 * ($start_cells + $spare_area) / $start_core}]
    puts [format "check-floorplan: scan netlist %.1f um2 and spares %.1f um2 in a core of %.1f um2" $start_cells $spare_area $start_core]
    check {$start > 55.0 && $start <= 58.5} [format "starting utilization %.1f%% with the spares is within 55%% to 58.5%%" $start]
}

# pins: {edge layer} of a port's first shape
proc pin_place {name} {
    global block die
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        return {missing none 0}
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        return [list west $layer [$box yMin]]
    } elseif {[$box xMax] == [$die xMax]} {
        return [list east $layer [$box yMin]]
    } elseif {[$box yMax] == [$die yMax]} {
        return [list north $layer [$box xMin]]
    } elseif {[$box yMin] == [$die yMin]} {
        return [list south $layer [$box xMin]]
    }
    return [list inside $layer 0]
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

if {$level eq "sqrd_tile"} {
    # chain pins: west in, east out, same layer and offset bit for bit
    set mismatched 0
    set misplaced 0
    foreach in [concat chain_in_valid chain_in_sop [bits chain_in_hop 3] [bits chain_in_data 128]] {
        set out [string map {chain_in_ chain_out_} $in]
        lassign [pin_place $in] in_edge in_layer in_offset
        lassign [pin_place $out] out_edge out_layer out_offset
        if {$in_edge ne "west" || $in_layer ne "M4" || $out_edge ne "east" || $out_layer ne "M4"} {
            incr misplaced
        }
        if {$in_layer ne $out_layer || $in_offset != $out_offset} {
            incr mismatched
        }
    }
    check {$misplaced == 0} "chain pins on M4, inputs west and outputs east ($misplaced misplaced)"
    check {$mismatched == 0} "chain output pins match the inputs in offset and layer ($mismatched mismatched)"

    # north pins
    set misplaced 0
    set north [concat clk rst_n res_valid res_last res_ready [bits res_data 128] scan_en [bits scan_in 4] [bits scan_out 4]]
    foreach name $north {
        if {[lindex [pin_place $name] 0] ne "north"} {
            incr misplaced
        }
    }
    check {$misplaced == 0} "clock, reset, result and scan pins on the north edge ($misplaced misplaced)"
    set clock_offset [expr {[microns [lindex [pin_place clk] 2]] - [microns [$die dx]] / 2}]
    check {abs($clock_offset) < 1.0} [format "clock pin within 1 um of the centre (%.2f um)" $clock_offset]

    # outline
    check {[$die dy] == 2 * [$die dx]} "outline twice as tall as wide"
}

# pins and supply shapes up to the top routing layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high
                break
            }
        }
    }
}
check {$high == 0} "no pin or signal wire above $top_layer ($high found)"

# macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sqrd_tile { lappend tiles $inst }
        fakeram_256x128 { lappend srams $inst }
    }
}

if {$level eq "sqrd_top"} {
    # eight tiles in one row along the south edge, all R0, chain in x order
    set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
    set turned 0
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0"} {
            incr turned
        }
    }
    check {[llength $tiles] == 8 && $turned == 0} "[llength $tiles] tiles, all in R0 ($turned turned)"
    set rows [lsort -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
    check {[llength $rows] == 1 && [lindex $rows 0] == [$core yMin]} "tiles in one row on the south edge of the core"
    set widest 0.0
    set unchained 0
    for {set index 1} {$index < [llength $tiles]} {incr index} {
        set west [lindex $tiles [expr {$index - 1}]]
        set east [lindex $tiles $index]
        set widest [expr {max($widest, [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]])}]
        if {[[$west findITerm chain_out_valid] getNet] ne [[$east findITerm chain_in_valid] getNet]} {
            incr unchained
        }
    }
    check {$widest <= 10.0} [format "channels between tiles at most 10 um (%.3f um)" $widest]
    check {$unchained == 0} "each tile's chain_out faces the next tile's chain_in ($unchained breaks)"

    # eight SRAMs west of tile 0, in columns of two whose pins face a feeder channel
    set first_tile [[lindex $tiles 0] getBBox]
    set east_of_tile 0
    set columns {}
    foreach sram $srams {
        set box [$sram getBBox]
        if {[$box xMax] > [$first_tile xMin]} {
            incr east_of_tile
        }
        dict lappend columns [$box xMin] $sram
    }
    check {[llength $srams] == 8 && $east_of_tile == 0} "[llength $srams] SRAMs, all west of tile 0 ($east_of_tile east of it)"
    set column_lefts [lsort -integer [dict keys $columns]]
    set sizes [lmap left $column_lefts {llength [dict get $columns $left]}]
    check {[llength $column_lefts] == 4 && [lsort -unique $sizes] eq "2"} "SRAMs in four columns of two ($sizes)"
    set facing 1
    foreach left $column_lefts want {MY R0 MY R0} {
        foreach sram [dict get $columns $left] {
            if {[$sram getOrient] ne $want} {
                set facing 0
            }
        }
    }
    check {$facing} "SRAM columns mirrored in pairs, pins facing the feeder channels"

    # cells kept out of the macro halos
    set halo [dbu_of $::env(MACRO_HALO)]
    set crowding 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro [concat $tiles $srams] {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                incr crowding
                break
            }
        }
    }
    check {$crowding == 0} "no cell within the $::env(MACRO_HALO) um macro halo ($crowding found)"

    # merge and register block in the strip north of the tiles
    set row_top [[lindex $tiles 0] getBBox]
    set row_top [$row_top yMax]
    set strip 0
    set south 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_(merge|regs)\.} [$inst getName]]} {
            incr strip
            if {[[$inst getBBox] yMin] < $row_top} {
                incr south
            }
        }
    }
    check {$strip > 0 && $south == 0} "merge and register cells in the north strip ($south of $strip below it)"

    # feeder beside its SRAMs
    set feeder 0
    set east 0
    foreach inst [$block getInsts] {
        if {[string match u_feed.* [$inst getName]]} {
            incr feeder
            if {[[$inst getBBox] xMax] > [$first_tile xMin]} {
                incr east
            }
        }
    }
    check {$feeder > 0 && $east == 0} "feeder cells west of tile 0 ($east of $feeder east of it)"

    # top cells against the core outside the macros
    set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set free_area [expr {$free_area - $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    puts [format "check-floorplan: top cells %.1f um2 in %.1f um2 outside the macros, %.1f%%" \
        $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

    # pins
    set misplaced 0
    foreach name [concat est_valid est_last est_ready [bits est_data 128]] {
        if {[lindex [pin_place $name] 0] ne "west"} {
            incr misplaced
        }
    }
    check {$misplaced == 0} "estimator stream on the west edge ($misplaced misplaced)"
    set centre [expr {[$die dx] / 2}]
    set misplaced 0
    foreach name [concat clk det_valid det_last det_ready [bits det_data 128]] {
        lassign [pin_place $name] edge layer offset
        if {$edge ne "north" || abs($offset - $centre) > [$die dx] / 4} {
            incr misplaced
        }
    }
    check {$misplaced == 0} "detector stream and clk in the middle half of the north edge ($misplaced misplaced)"
    set misplaced 0
    foreach name [concat HSEL [bits HADDR 12] [bits HWDATA 32] [bits HRDATA 32] HREADYOUT HRESP] {
        lassign [pin_place $name] edge layer offset
        if {$edge ne "north" || $offset > [$first_tile xMin]} {
            incr misplaced
        }
    }
    check {$misplaced == 0} "AHB-Lite at the west end of the north edge ($misplaced misplaced)"
} else {
    check {[llength $tiles] + [llength $srams] == 0} "no macros in the tile"
}

# scan chains: from each scan_in through buffers and SI pins to scan_out
proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return "NULL"
}

# the SI pins and scan_out ports that a net reaches through buffers
proc reach {net} {
    set targets {}
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            lappend targets [list port [$term getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend targets [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend targets {*}[reach [output_net $inst]]
        }
    }
    return $targets
}

proc follow {net} {
    set flops {}
    while 1 {
        set targets [reach $net]
        if {[llength $targets] != 1} {
            return [list $flops "[llength $targets] next stages after [$net getName]"]
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            return [list $flops $target]
        }
        lappend flops [$target getName]
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $flops "an open QN at [$target getName]"]
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
# At the top, chains 0 to 3 run through the tiles in chain order, from
# scan_in through each tile's scan pins to scan_out.
proc reaches {net target} {
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {"[$inst getName]/[[$pin getMTerm] getName]" eq $target} {
            return 1
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL" && [reaches [output_net $inst] $target]} {
            return 1
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getName] eq $target} {
            return 1
        }
    }
    return 0
}
set first_chain 0
if {$level eq "sqrd_top"} {
    set first_chain 4
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set through 1
        foreach tile $tiles {
            set through [expr {$through && [reaches $net "[$tile getName]/scan_in\[$chain\]"]}]
            set net [[$tile findITerm "scan_out\[$chain\]"] getNet]
        }
        set through [expr {$through && [reaches $net "scan_out\[$chain\]"]}]
        check {$through} "scan chain $chain runs through the eight tiles in chain order"
    }
}
set chained {}
for {set chain $first_chain} {$chain < $chain_target} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        check 0 "scan chain $chain has its input port"
        continue
    }
    lassign [follow [$term getNet]] flops end
    check {$end eq "scan_out\[$chain\]"} "scan chain $chain runs from scan_in\[$chain\] through [llength $flops] flops to $end"
    lappend chained {*}$flops
}
set unique [llength [lsort -unique $chained]]
check {$unique == [llength $chained] && $unique == $scan_flops} "chains hold every scan flop once ($unique of $scan_flops)"
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
check {$plain == 0} "no flop without scan ($plain found)"

if {$failures} {
    puts "check-floorplan: $failures failed"
    exit 1
}
puts "check-floorplan: all passed"
