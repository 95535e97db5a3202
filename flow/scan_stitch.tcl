# Scan chain stitching by location

set block [ord::get_db_block]

# the clock port that drives a pin, through buffers and clock gates
proc clock_root {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan elements by clock port. An element is one flop, or the stages of one
# synchronizer in order, so that every stage but the last feeds only the next
# stage and no chain ends on a first stage.
set elements {}
set stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_root [$inst findITerm CLK]]
    # Database names escape the brackets, so the pattern allows a backslash
    # before each. Without it no synchronizer was grouped, and in top-route-d
    # chain 4 ended on the reset synchronizer's first stage.
    if {[regexp {^(.*sync_stage)\\?\[(\d+)\\?\]} [$inst getName] -> synchronizer stage]} {
        dict set stages $port $synchronizer $stage $inst
    } else {
        dict lappend elements $port [list [list $inst] {*}[centre $inst]]
    }
}
dict for {port synchronizers} $stages {
    dict for {synchronizer by_stage} $synchronizers {
        set ordered [lmap stage [lsort -integer [dict keys $by_stage]] {dict get $by_stage $stage}]
        dict lappend elements $port [list $ordered {*}[centre [lindex $ordered 0]]]
    }
}

# Cut each clock's elements into vertical bands of equal count, one chain a
# band. A chain runs down the west half of its band and back up the east
# half, so that it starts and ends near the north edge, where the scan pins are.
set orders {}
set chains_of {}
foreach {chain port} $::env(SCAN_DOMAINS) {
    dict lappend chains_of $port $chain
}
dict for {port chains} $chains_of {
    if {![dict exists $elements $port]} {
        error "scan: no scan flops on clock port $port"
    }
    set by_x [lsort -integer -index 1 [dict get $elements $port]]
    set count [llength $by_x]
    set bands [llength $chains]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $by_x [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        set half [expr {[llength $members] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
        set flops {}
        foreach element [concat $down $up] {
            lappend flops {*}[lindex $element 0]
        }
        dict set orders [lindex $chains $band] $flops
    }
    dict unset elements $port
}
if {[dict size $elements]} {
    error "scan: flops on clock ports [dict keys $elements] belong to no chain"
}

# Connect scan_in to the first SI, each QN to the next SI, and the last QN to
# scan_out. SDFH has only QN, so every stage inverts the shifted data.
dict for {chain flops} $orders {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [lindex [$tie getITerms] 0]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie
    }
    puts "scan: chain $chain has [llength $flops] flops"
}
