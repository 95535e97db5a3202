# ECO route and extraction

set started [clock seconds]
set ::clock_tree_built 1
set eco_name $::env(ECO_NAME)
set placed $::env(RESULTS)/${eco_name}_placed.odb
if {![file exists $placed]} {
    puts "eco route: nothing to route, the repair wrote $eco_name.odb itself"
    exit
}
if {![info exists ::env(ECO_ROUTE_RETRIES)] || ![string is integer -strict $::env(ECO_ROUTE_RETRIES)]} {
    puts "eco route: FAIL  ECO_ROUTE_RETRIES is not set"
    exit 1
}
set ::env(STAGE_INPUT) $placed
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
keep_port_holds
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# pins without an access point in earlier sessions
set access_file $results/${eco_name}_access.txt
set access_pins {}
if {[file exists $access_file]} {
    set file [open $access_file]
    set access_pins [split [string trim [read $file]] "\n"]
    close $file
}
set attempt [expr {[llength $access_pins] + 1}]

# A pin's cell by the name that the router prints, with or without the
# escapes that the database keeps on brackets. The clock net stays routed
# unless the pin itself is on it.
proc pin_nets {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        set bterm [$::block findBTerm $pin]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "eco route: FAIL  no port or cell pin $pin"
            exit 1
        }
        return [list [$bterm getNet]]
    }
    set cell [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    set inst "NULL"
    foreach name [list $cell [string map {\\ ""} $cell] [string map {[ \\[ ] \\]} [string map {\\ ""} $cell]]] {
        if {$inst eq "NULL"} {
            set inst [$::block findInst $name]
        }
    }
    if {$inst eq "NULL"} {
        puts "eco route: FAIL  no cell $cell for pin $pin"
        exit 1
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $term} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# Unwire the nets on the noted pins' cells and give them new guides. The
# global router routes a net again only when its pins change, so one pin of
# each net is taken off in one incremental round and put back in a second.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
if {[llength $access_pins]} {
    set unwired {}
    foreach pin $access_pins {
        set names {}
        foreach net [pin_nets $pin] {
            dict set unwired [$net getName] $net
            lappend names [$net getName]
        }
        puts "eco route: attempt $attempt, $pin had no access point, nets unwired: $names"
    }
    global_route -start_incremental
    set held {}
    dict for {name net} $unwired {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set iterm [lindex [$net getITerms] end]
        $iterm disconnect
        lappend held $iterm $net
    }
    global_route -end_incremental
    global_route -start_incremental
    foreach {iterm net} $held {
        $iterm connect $net
    }
    global_route -end_incremental
    dict for {name net} $unwired {
        if {![llength [$net getGuides]]} {
            puts "eco route: FAIL  no new guides for $name"
            exit 1
        }
    }
}

set unrouted_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted_nets $net
    }
}
puts "eco route: attempt $attempt routes [llength $unrouted_nets] nets"

# Route the unwired nets. Where the router stops on DRT-1231 (a pin without
# an access point, also seen on nets that the repair left alone), note the
# pin and end the session with the placed database kept: the make recipe
# starts another session, which unwires the nets on the cells of every noted
# pin as well. The router's error names no pin, so its log is kept in a
# string while it runs.
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $reports/${eco_name}_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
} message]
set router_text [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (.+?) does not have access point} $router_text -> pin]} {
        error $message
    }
    puts "eco route: attempt $attempt stopped on DRT-1231 at $pin after [expr {[clock seconds] - $started}] s"
    if {[llength $access_pins] >= $::env(ECO_ROUTE_RETRIES)} {
        puts "eco route: FAIL  still DRT-1231 after $::env(ECO_ROUTE_RETRIES) retries, at [concat $access_pins [list $pin]]"
        exit 1
    }
    set file [open $access_file a]
    puts $file $pin
    close $file
    puts "eco route: $pin noted in $access_file for the next attempt"
    exit
}

# count what the router left
set markers 0
if {[file exists $reports/${eco_name}_drc.rpt]} {
    set file [open $reports/${eco_name}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco route: $markers violations left by the router"
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco route: $unrouted signal nets without wires"

write_db $results/$eco_name.odb
puts "eco route: wrote $results/$eco_name.odb after [expr {[llength $access_pins]}] DRT-1231 retries"
file delete $placed $access_file

# Extract after the database is written, because extraction drops the
# router's patches. The timing is read back from the written parasitics:
# timed straight after extraction in the same session, the route stage of
# top-route-b read +107.5 ps of setup at SS where its SPEF read back gives
# +7.4 ps and the sign-off run -0.11 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$eco_name.spef
read_spef $results/$eco_name.spef
restore_constraints
report_stage $eco_name "eco"
puts "eco: [shift_electrical_misses] slew or capacitance misses left with the scan enables free"
puts "eco route: attempt $attempt took [expr {[clock seconds] - $started}] s"
