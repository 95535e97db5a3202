# Flow gate

set block [ord::get_db_block]
set failures {}

# every endpoint constrained
set unconstrained [sta::redirect_string_begin; check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops; sta::redirect_string_end]
puts $unconstrained
if {[string trim $unconstrained] ne ""} {
    lappend failures "check_setup reports unclocked or unconstrained items"
}

# macros placed inside the core, on the grid, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

puts "gate: [llength $macros] macros, $unconnected unconnected supply pins, [llength $failures] failures"
foreach failure $failures {
    puts "gate: FAIL $failure"
}
if {[llength $failures]} {
    error "gate: [llength $failures] failures"
}
puts "gate: pass"
