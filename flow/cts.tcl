# Clock tree and hold repair

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the net, since the tree builder would put them
# on the macro tree with the tiles, far ahead of the registers that they talk
# to. They go back on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# At the top, take the tile clock pins off the net as well: they get a
# balanced tree of their own once the register tree is built, since the tree
# builder puts them on its macro tree at uneven depths.
set tiles {}
if {[info exists ::env(TILE_TREE_BUFFERS)] && $::env(TILE_TREE_BUFFERS) ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sqrd_tile"} {
            lappend tiles $inst
            [$inst findITerm clk] disconnect
        }
    }
    puts "cts: [llength $tiles] tile clock pins taken off the tree builder's net"
}

# Drive every clock gate with CLOCK_GATE_CELL. Synthesis leaves the smallest
# gate on up to 40 flops, whose late and slow edge the tree builder neither
# resizes nor balances.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && $name ne $::env(CLOCK_GATE_CELL)} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates resized to $::env(CLOCK_GATE_CELL)"

# estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# build the tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets \
    {*}[expr {[info exists ::env(CTS_BALANCE_LEVELS)] && $::env(CTS_BALANCE_LEVELS) ? "-balance_levels" : ""}]
puts "cts: [llength [$block getInsts]] instances after the tree"

# Move a register that the tree builder hung on a branch net, among the
# buffers that feed whole subtrees, down to the nearest leaf net below that
# branch. In top-route-b u_merge.packet_sent sat on a first-level branch of
# the register tree, 150 ps ahead of the other port registers at SS (run
# top-signoff-2t).
proc tree_loads {net} {
    set buffers {}
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend buffers [$output getNet]
                }
            }
        } else {
            lappend sinks $pin
        }
    }
    return [list $buffers $sinks]
}
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue next]
        lassign [tree_loads $next] buffers sinks
        if {[llength $sinks] > 2} {
            lappend leaves $next
        }
        lappend queue {*}$buffers
    }
    return $leaves
}
set moved 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    lassign [tree_loads $net] buffers sinks
    if {[llength $buffers] < 2 || [llength $sinks] == 0 || [llength $sinks] > 2} {
        continue
    }
    set leaves {}
    foreach child $buffers {
        lappend leaves {*}[leaf_nets $child]
    }
    foreach pin $sinks {
        lassign [$pin getAvgXY] found x y
        set best ""
        set best_distance inf
        foreach leaf $leaves {
            foreach other [lindex [tree_loads $leaf] 1] {
                lassign [$other getAvgXY] found ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $leaf
                }
            }
        }
        if {$best ne ""} {
            $pin disconnect
            $pin connect $best
            puts "cts: [[$pin getInst] getName] moved from branch [$net getName] to leaf [$best getName]"
            incr moved
        }
    }
}
puts "cts: $moved registers moved from branch nets to leaves"

# clock gates on the register tree, where a level asks for it
if {[info exists ::env(GATE_HANG_BUFFER)] && $::env(GATE_HANG_BUFFER) ne ""} {
    source $::env(FLOW_DIR)/gate_tree.tcl
}

# the top's SRAM and tile clock pins, and its register tree's delay
if {[llength $srams] || [llength $tiles]} {
    source $::env(FLOW_DIR)/top_clock.tcl
} else {
    # legalize the tree buffers
    detailed_placement
}

# Read the constraints again on the built tree, so that port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_tree "tree"

# planned scan enable tree, ahead of the repair
if {[info exists ::env(SCAN_ENABLE_CELLS)] && $::env(SCAN_ENABLE_CELLS) ne ""} {
    source $::env(FLOW_DIR)/scan_enable_tree.tcl
}

# Lift the case analysis on the scan enables while repairing slew, because
# repair_design skips a net held constant and these nets reach every flop.
foreach port {scan_en scan_mode} {
    if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
    }
}
repair_design
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts "cts"

write_db $results/4_cts.odb
puts "cts: wrote $results/4_cts.odb"
