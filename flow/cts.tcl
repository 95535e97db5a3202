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

# estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# build the tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
puts "cts: [llength [$block getInsts]] instances after the tree"

# Hang each SRAM clock pin on the net that clocks its nearest register,
# moved up the tree by CTS_SRAM_LEAD buffers, so that the SRAM is clocked
# early and its 50 ps hold comes out of the skew rather than out of hold
# buffers on every input.
proc clock_driver_net {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set input [[$pin getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}
set register_clocks {}
if {[llength $srams]} {
    foreach sink [all_registers -clock_pins] {
        set sink [sta::sta_to_db_pin $sink]
        if {![[[$sink getInst] getMaster] isBlock]} {
            lappend register_clocks $sink
        }
    }
}
foreach entry $srams {
    lassign $entry sram root
    set pin [$sram findITerm clk]
    set x [[$sram getBBox] xMin]
    set y [expr {([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach sink $register_clocks {
        set box [[$sink getInst] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $sink
        }
    }
    set net [$best getNet]
    for {set level 0} {$level < $::env(CTS_SRAM_LEAD)} {incr level} {
        set up [clock_driver_net $net]
        if {$up eq ""} {
            break
        }
        set net $up
    }
    $pin connect $net
    puts "cts: [$sram getName] clocked from [$net getName], $level stages above [[$best getInst] getName]"
}

# legalize the tree buffers
detailed_placement

# Read the constraints again on the built tree, so that port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_tree

# repair slew and setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts

write_db $results/4_cts.odb
puts "cts: wrote $results/4_cts.odb"
