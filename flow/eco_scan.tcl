# Scan chain ends on the routed database (then eco_route.tcl in a session of
# its own)
#
# No chain may end on a synchronizer's first stage, since that stage's output
# then also drives the chain's scan_out port. The stitch keeps a
# synchronizer's stages together only when their names follow sync_stage[N]
# (flow/scan_stitch.tcl), and synthesis may name a stage after the signal
# that it drives, as it named the reset synchronizer's second stage
# u_reset_sync.synced_n. This stage finds first stages by their connections:
# a flop whose data input comes, through buffers and inverters only, from an
# input port or from a flop on another clock port, and whose output feeds,
# through buffers and inverters only, the data input of exactly one flop, the
# next stage. Each chain that ends on one is mended by moving that flop to
# just ahead of its next stage, wherever that stands in the chains, so that
# its output feeds only the next stage's D and SI. Only the three scan nets
# around the move change, and only they are routed again.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_common.tcl
keep_port_holds

if {![info exists ::env(SCAN_DOMAINS)] || $::env(SCAN_DOMAINS) eq ""} {
    puts "scan ends: FAIL  SCAN_DOMAINS is not set"
    exit 1
}

# cells that pass one signal on: buffers, delay cells and inverters
proc is_pass {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
# the cell pin that drives a net, or NULL for a port or no driver
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# the clock port of a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return ""
        }
        set cell [$iterm getInst]
        if {[is_pass $cell]} {
            set net [input_net $cell]
        } elseif {[$cell findITerm CLK] ne "NULL" && [string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# where a data input comes from: "port NAME", "flop INST" or "logic"
proc data_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
        foreach term [$net getBTerms] {
            return [list port [$term getName]]
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return logic
        }
        set cell [$iterm getInst]
        if {[is_flop $cell]} {
            return [list flop $cell]
        }
        if {![is_pass $cell]} {
            return logic
        }
        set net [input_net $cell]
    }
    return logic
}

# the data pins that a net reaches through buffers and inverters, leaving
# out scan inputs and the paths to ports
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[is_pass $cell]} {
            set out [output_net $cell]
            if {$out ne "NULL" && ![reaches_port $out]} {
                lappend loads {*}[data_loads $out]
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc reaches_port {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_pass [$iterm getInst]]} {
            set out [output_net [$iterm getInst]]
            if {$out ne "NULL" && [reaches_port $out]} {
                return 1
            }
        }
    }
    return 0
}

# the next stage of a synchronizer's first stage, or NULL if the flop is none
proc next_stage {inst} {
    set source [data_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port"} {
        if {[string match scan_* [lindex $source 1]]} {
            return "NULL"
        }
    } elseif {[lindex $source 0] eq "flop"} {
        if {[clock_root [lindex $source 1]] eq [clock_root $inst]} {
            return "NULL"
        }
    } else {
        return "NULL"
    }
    set loads [data_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
        return "NULL"
    }
    set load [lindex $loads 0]
    if {![is_flop [$load getInst]] || [[$load getMTerm] getName] ne "D"} {
        return "NULL"
    }
    return [$load getInst]
}

# the SI pins that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $cell
        } elseif {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            set out [output_net $cell]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        }
    }
    return $found
}

# each chain's flops from scan_in to scan_out
proc chains {} {
    set result {}
    foreach {chain port} $::env(SCAN_DOMAINS) {
        set term [$::block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            puts "scan ends: FAIL  chain $chain has no scan_in port"
            exit 1
        }
        set net [$term getNet]
        set flops {}
        for {set count 0} {$count < 100000} {incr count} {
            set next [scan_loads $net]
            if {![llength $next]} {
                break
            }
            if {[llength $next] > 1} {
                puts "scan ends: FAIL  chain $chain forks at net [$net getName]"
                exit 1
            }
            lappend flops [lindex $next 0]
            set net [[lindex $next 0] findITerm QN]
            set net [$net getNet]
        }
        set out [$::block findBTerm "scan_out\[$chain\]"]
        if {![llength $flops] || $out eq "NULL" || ![reaches_named_port $net "scan_out\[$chain\]"]} {
            puts "scan ends: FAIL  chain $chain does not run from scan_in\[$chain\] through flops to scan_out\[$chain\]"
            exit 1
        }
        dict set result $chain $flops
    }
    return $result
}
proc reaches_named_port {net name} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set out [output_net [$iterm getInst]]
            if {$out ne "NULL" && [reaches_named_port $out $name]} {
                return 1
            }
        }
    }
    return 0
}
# the load on a net that leads to a port: a cell pin, or the port's own term
proc port_load {net name} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq $name} {
            return [list bterm $term]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set out [output_net [$iterm getInst]]
            if {$out ne "NULL" && [reaches_named_port $out $name]} {
                return [list iterm $iterm]
            }
        }
    }
    return ""
}

# chains that end on a first stage
proc bad_ends {orders} {
    set bad {}
    dict for {chain flops} $orders {
        set last [lindex $flops end]
        set next [next_stage $last]
        if {$next ne "NULL"} {
            lappend bad [list $chain $last $next]
        }
    }
    return $bad
}

set orders [chains]
set flop_count 0
dict for {chain flops} $orders {
    incr flop_count [llength $flops]
    puts "scan ends: chain $chain has [llength $flops] flops and ends on [[lindex $flops end] getName]"
}
set stages 0
dict for {chain flops} $orders {
    foreach inst $flops {
        if {[next_stage $inst] ne "NULL"} {
            incr stages
        }
    }
}
puts "scan ends: $stages first stages of synchronizers in the chains"
set bad [bad_ends $orders]
foreach end $bad {
    lassign $end chain last next
    puts "scan ends: chain $chain ends on [$last getName], a first stage whose next stage is [$next getName]"
}
set eco_name $::env(ECO_NAME)
file delete -force $results/${eco_name}_placed.odb $results/${eco_name}_access.txt
if {![llength $bad]} {
    puts "scan ends: nothing to mend"
    file copy -force $::env(STAGE_INPUT) $results/$eco_name.odb
    file copy -force $::env(STAGE_SPEF) $results/$eco_name.spef
    foreach copy [list $results/$eco_name.odb $results/$eco_name.spef] {
        file mtime $copy [clock seconds]
    }
    puts "scan ends: wrote $results/$eco_name.odb and $eco_name.spef"
    exit
}
read_spef $::env(STAGE_SPEF)
restore_constraints
report_stage ${eco_name}_in "routed"

# Move each first stage L that ends a chain to just ahead of its next stage
# N: the net into L's SI takes the path to scan_out, L's SI takes the net
# into N's SI, and N's SI takes L's output. A move can leave the chain on
# another first stage, so the ends are found again after each.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched {}
set moves 0
while {[llength $bad]} {
    if {$moves >= 16} {
        puts "scan ends: FAIL  chains still end on first stages after $moves moves"
        exit 1
    }
    lassign [lindex $bad 0] chain last next
    set output [[$last findITerm QN] getNet]
    set into_last [[$last findITerm SI] getNet]
    set into_next [[$next findITerm SI] getNet]
    set load [port_load $output "scan_out\[$chain\]"]
    if {$load eq ""} {
        puts "scan ends: FAIL  no path from [$last getName] to scan_out\[$chain\]"
        exit 1
    }
    lassign $load kind term
    $term disconnect
    $term connect $into_last
    [$last findITerm SI] disconnect
    [$last findITerm SI] connect $into_next
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    foreach net [list $output $into_last $into_next] {
        dict set touched [$net getName] $net
    }
    puts "scan ends: [$last getName] moved from the end of chain $chain to ahead of [$next getName]; nets [$into_last getName] [$into_next getName] [$output getName]"
    incr moves
    set orders [chains]
    set bad [bad_ends $orders]
}

# the chains still hold every flop once
set chained {}
dict for {chain flops} $orders {
    lappend chained {*}$flops
    puts "scan ends: chain $chain now has [llength $flops] flops and ends on [[lindex $flops end] getName]"
}
if {[llength $chained] != $flop_count || [llength [lsort -unique $chained]] != $flop_count} {
    puts "scan ends: FAIL  the chains hold [llength [lsort -unique $chained]] flops after the moves, $flop_count before"
    exit 1
}

set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "scan ends: $moves moves, wires of $rerouted nets dropped, [dict size $touched] nets to route"
global_connect
write_db $results/${eco_name}_placed.odb
puts "scan ends: wrote $results/${eco_name}_placed.odb"
