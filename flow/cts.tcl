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
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
puts "cts: [llength [$block getInsts]] instances after the tree"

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
    # 25 fF clock pins and their wires stay off the upper tree.
    set pin [$sram findITerm clk]
    $pin connect [$block findNet $net]
    lassign [$pin getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins [$sram getName]/clk] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name [$sram getName]_clock_buffer -net_name [$sram getName]_clock
    puts "cts: [$sram getName] clocked from $net through its own buffer, $level stages above leaf $best"
}

# legalize the tree buffers
detailed_placement

# Read the constraints again on the built tree, so that port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_tree "tree"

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
