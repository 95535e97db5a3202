# Spare cell map

set db [odb::dbDatabase_create]
odb::read_db $db $::env(SPARE_DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "spare map: [$block getName] from $::env(SPARE_DB)"

# clock port behind a flop's clock pin, back through the tree and its gates
proc clock_port {pin} {
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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

# one row per spare, by group and name
set rows {}
set flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set clock [clock_port $clock_pin]
        if {$clock eq ""} {
            puts "spare map: FAIL  $name has no clock port behind its clock pin"
            exit 1
        }
        incr flops
    }
    if {![$inst isPlaced]} {
        puts "spare map: FAIL  $name is not placed"
        exit 1
    }
    set box [$inst getBBox]
    lappend rows [list $name $master $clock [format %.3f [expr {double([$box xMin]) / $dbu}]] \
        [format %.3f [expr {double([$box yMin]) / $dbu}]] [$inst getOrient]]
}
if {![llength $rows]} {
    puts "spare map: FAIL  no spare cell in [$block getName]"
    exit 1
}

set out [open $::env(SPARE_MAP) w]
puts $out "# [$block getName] spare cells, written by scripts/spare_map.tcl through make views"
puts $out "instance,cell,clock,x_um,y_um,orientation"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $out [join $row ,]
}
close $out
puts "spare map: [llength $rows] spares, $flops of them flops, written to $::env(SPARE_MAP)"
