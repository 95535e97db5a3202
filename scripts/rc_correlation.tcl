# Wire estimate correlation on the routed tile

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need {path} {
    if {![file readable $path]} {
        error "rc correlation: cannot read $path"
    }
    return $path
}

# inputs
set reference [setting REFERENCE build/sqrd_tile]
set route_db [need $reference/5_2_route.odb]
set route_spef [need $reference/5_2_route.spef]
set wire_rc [need [setting WIRE_RC flow/wire_rc.tcl]]
set work [setting WORK [file dirname [setting TABLE rc_correlation_tables.rst]]]
set table_file [setting TABLE $work/rc_correlation_tables.rst]
set path_count 200
set fit_rounds 2
file mkdir $work

# session settings as the tile's route stage has them, SS corner only
set ::env(DESIGN) sqrd_tile
set ::env(FLOW_DIR) [setting FLOW_DIR flow]
set ::env(FLOW_SDC) [need constraints/sqrd_tile_func.sdc]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set ::env(RESULTS) $work
set ::env(CORNERS) ss
set ::env(MACRO_LEFS) ""
set ::env(DONT_USE_CELLS) [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
        lassign [split $group _] kind version
        lappend libraries [need build/lib/asap7sc7p5t_${kind}_${vt}_SS_nldm_$version.lib]
    }
}
set ::env(SS_LIBS) $libraries
set ::env(STAGE_INPUT) $route_db
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scene [sta::find_scene ss]

# Sum every net's wire capacitance (fF) and resistance (kOhm) from a SPEF.
# Names lose their escapes so that the router's name map, the estimate's
# names and the database agree.
proc spef_totals {path} {
    set file [open [need $path]]
    set text [read $file]
    close $file
    set resistance_unit 1.0
    set capacitance_unit 1.0
    regexp {\*R_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit
    set resistance_unit [expr {$scale * [dict get {OHM 1e-3 KOHM 1.0} $unit]}]
    regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit
    set capacitance_unit [expr {$scale * [dict get {PF 1e3 FF 1.0} $unit]}]
    set names {}
    set net ""
    set section ""
    foreach line [split $text \n] {
        if {[string index $line 0] eq "*"} {
            if {[string match {\*D_NET *} $line]} {
                regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name capacitance
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set net [string map {\\ {}} $name]
                set capacitances($net) [expr {$capacitance * $capacitance_unit}]
                set resistances($net) 0.0
                set section ""
            } elseif {[string match {\*RES*} $line]} {
                set section res
            } elseif {[string match {\*END*} $line]} {
                set net ""
                set section ""
            } elseif {$net eq "" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
                dict set names $key $name
            } else {
                set section ""
            }
        } elseif {$section eq "res"} {
            set value [lindex [regexp -inline -all {\S+} $line] 3]
            if {$value eq ""} {
                error "rc correlation: unparsed resistor line in $path: $line"
            }
            set resistances($net) [expr {$resistances($net) + $value * $resistance_unit}]
        }
    }
    set totals {}
    foreach net [array names capacitances] {
        dict set totals $net [list $capacitances($net) $resistances($net)]
    }
    if {![dict size $totals]} {
        error "rc correlation: no nets in $path"
    }
    return $totals
}

# wire capacitance of every signal and clock net from the present parasitics, fF
proc net_caps {} {
    global block scene
    set caps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set timing_net [sta::find_net [$net getName]]
        if {$timing_net eq "NULL"} {
            continue
        }
        dict set caps [string map {\\ {}} [$net getName]] \
            [expr {1e15 * [$timing_net wire_capacitance $scene max]}]
    }
    return $caps
}

# Time the worst path to each endpoint: slack, data arrival, launch clock
# arrival and the path's nets.
proc time_paths {endpoints {with_nets 1}} {
    set rows {}
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -scenes ss] 0]
        if {$path eq ""} {
            error "rc correlation: no path to [get_full_name $endpoint]"
        }
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set nets {}
        foreach point [expr {$with_nets ? [get_property $path points] : {}}] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} {
                    lappend nets [string map {\\ {}} [get_full_name $net]]
                }
            }
        }
        set launch [get_property $start arrival_max_rise]
        lappend rows [list $slack $arrival $launch $nets]
    }
    return $rows
}

proc slacks {endpoints} {
    return [lmap row [time_paths $endpoints 0] {lindex $row 0}]
}

# mean, worst (signed) and count within 10 ps of the errors against the routed rows
proc error_stats {reference rows} {
    set sum 0.0
    set squares 0.0
    set worst 0.0
    set within 0
    set launch 0.0
    set capture 0.0
    foreach routed $reference estimated $rows {
        lassign $routed slack arrival start
        lassign $estimated estimated_slack estimated_arrival estimated_start
        set error [expr {$estimated_slack - $slack}]
        set sum [expr {$sum + $error}]
        set squares [expr {$squares + $error * $error}]
        if {abs($error) > abs($worst)} {
            set worst $error
        }
        if {abs($error) <= 10.0} {
            incr within
        }
        set launch [expr {$launch + $estimated_start - $start}]
        set capture [expr {$capture + ($estimated_slack + $estimated_arrival) - ($slack + $arrival)}]
    }
    set count [llength $reference]
    return [list [expr {$sum / $count}] [expr {sqrt($squares / $count)}] $worst $within $count \
        [expr {$launch / $count}] [expr {$capture / $count}]]
}

# ratio of sums and RMS error of estimated against routed per-net values
proc net_stats {routed estimated nets index} {
    set routed_sum 0.0
    set estimated_sum 0.0
    set squares 0.0
    set count 0
    foreach net $nets {
        if {![dict exists $routed $net] || ![dict exists $estimated $net]} {
            continue
        }
        set a [lindex [dict get $routed $net] $index]
        set b [lindex [dict get $estimated $net] $index]
        set routed_sum [expr {$routed_sum + $a}]
        set estimated_sum [expr {$estimated_sum + $b}]
        set squares [expr {$squares + ($b - $a) ** 2}]
        incr count
    }
    if {$count < 0.99 * [llength $nets]} {
        error "rc correlation: only $count of [llength $nets] nets found in both parasitics"
    }
    return [list $count [expr {$estimated_sum / $routed_sum}] [expr {sqrt($squares / $count)}]]
}

# Solve the square system A x = b by elimination with partial pivoting.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} {
                set pivot $k
            }
        }
        set row [lindex $matrix $i]
        lset matrix $i [lindex $matrix $pivot]
        lset matrix $pivot $row
        set value [lindex $vector $i]
        lset vector $i [lindex $vector $pivot]
        lset vector $pivot $value
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
            for {set j $i} {$j < $size} {incr j} {
                lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
            }
            lset vector $k [expr {[lindex $vector $k] - $factor * [lindex $vector $i]}]
        }
    }
    set result [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum [lindex $vector $i]
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - [lindex $matrix $i $j] * [lindex $result $j]}]
        }
        lset result $i [expr {$sum / [lindex $matrix $i $i]}]
    }
    return $result
}

# Least squares with a small pull towards the start: (J'J + w I) dx = J'r - w x
proc least_squares {columns residual start weight} {
    set size [llength $columns]
    set matrix {}
    set vector {}
    for {set i 0} {$i < $size} {incr i} {
        set row {}
        for {set j 0} {$j < $size} {incr j} {
            set sum [expr {$i == $j ? $weight : 0.0}]
            foreach u [lindex $columns $i] v [lindex $columns $j] {
                set sum [expr {$sum + $u * $v}]
            }
            lappend row $sum
        }
        lappend matrix $row
        set sum [expr {-$weight * [lindex $start $i]}]
        foreach u [lindex $columns $i] r $residual {
            set sum [expr {$sum + $u * $r}]
        }
        lappend vector $sum
    }
    return [solve $matrix $vector]
}

# platform values, read back from the estimator after setRC.tcl
set tech [ord::get_db_tech]
set layers {M2 M3 M4 M5}
foreach layer $layers {
    set db_layer [$tech findLayer $layer]
    dict set platform_rc $layer [list [expr {1e-9 * [est::layer_resistance $db_layer $scene]}] \
        [expr {1e9 * [est::layer_capacitance $db_layer $scene]}]]
}
dict set platform_rc signal [list [expr {1e-9 * [est::wire_signal_resistance $scene]}] \
    [expr {1e9 * [est::wire_signal_capacitance $scene]}]]
dict set platform_rc clock [list [expr {1e-9 * [est::wire_clk_resistance $scene]}] \
    [expr {1e9 * [est::wire_clk_capacitance $scene]}]]

# Apply factors on the platform values. A parameter is r or c followed by a
# layer, "signal" or "clock".
proc apply_factors {parameters logs} {
    global platform_rc
    set factors {}
    foreach parameter $parameters value $logs {
        dict set factors $parameter [expr {exp($value)}]
    }
    foreach key [dict keys $platform_rc] {
        lassign [dict get $platform_rc $key] resistance capacitance
        set r_factor [expr {[dict exists $factors r$key] ? [dict get $factors r$key] : 1.0}]
        set c_factor [expr {[dict exists $factors c$key] ? [dict get $factors c$key] : 1.0}]
        if {$r_factor == 1.0 && $c_factor == 1.0} {
            continue
        }
        set resistance [expr {$resistance * $r_factor}]
        set capacitance [expr {$capacitance * $c_factor}]
        if {$key in {signal clock}} {
            set_wire_rc -$key -resistance $resistance -capacitance $capacitance
        } else {
            set_layer_rc -layer $key -resistance $resistance -capacitance $capacitance
        }
    }
}

# Fit factors on the training endpoints by Gauss-Newton on the slack error,
# with slack sensitivities from a 20 % step on each factor.
proc fit_factors {mode parameters endpoints reference} {
    global fit_rounds
    set logs [lrepeat [llength $parameters] 0.0]
    set step [expr {log(1.2)}]
    for {set round 0} {$round < $fit_rounds} {incr round} {
        source $::platform/setRC.tcl
        apply_factors $parameters $logs
        estimate_parasitics $mode
        set base [slacks $endpoints]
        set residual [lmap routed $reference estimated $base {expr {$routed - $estimated}}]
        set columns {}
        foreach parameter $parameters {
            set trial $logs
            set i [lsearch $parameters $parameter]
            lset trial $i [expr {[lindex $logs $i] + $step}]
            source $::platform/setRC.tcl
            apply_factors $parameters $trial
            estimate_parasitics $mode
            lappend columns [lmap a $base b [slacks $endpoints] {expr {($b - $a) / $step}}]
        }
        set change [least_squares $columns $residual $logs 2000.0]
        set logs [lmap a $logs d $change {expr {$a + $d}}]
        puts "rc correlation: $mode fit round $round: [join [lmap p $parameters v $logs {format %s=%.3f $p [expr {exp($v)}]}] {, }]"
    }
    source $::platform/setRC.tcl
    return [lmap value $logs {expr {exp($value)}}]
}

# routed reference: the worst endpoints at SS, the first half to fit and
# judge, the second half to check
puts "rc correlation: reading $route_spef"
read_spef $route_spef
set unannotated [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
puts $unannotated
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count [expr {2 * $path_count}] \
    -endpoint_path_count 1 -sort_by_slack -scenes ss] {
    lappend endpoints [get_property $path endpoint]
}
if {[llength $endpoints] < 2 * $path_count} {
    error "rc correlation: only [llength $endpoints] endpoints"
}
set paths [lrange $endpoints 0 [expr {$path_count - 1}]]
set routed [time_paths $endpoints]
set routed_rows [lrange $routed 0 [expr {$path_count - 1}]]
set routed_check [lrange $routed $path_count end]
set path_nets [lsort -unique [concat {*}[lmap row $routed_rows {lindex $row 3}]]]
set routed_wns [lindex $routed 0 0]
set routed_last [lindex $routed_rows end 0]
puts [format "rc correlation: routed slack %.1f to %.1f ps on the %d worst endpoints, %d nets on them" \
    $routed_wns $routed_last $path_count [llength $path_nets]]
set routed_nets [spef_totals $route_spef]
set all_nets [dict keys [net_caps]]
puts "rc correlation: [dict size $routed_nets] nets in the routed SPEF"

# estimate on the platform values
proc estimate {label mode {spef ""}} {
    global endpoints path_count
    puts "rc correlation: $label"
    if {$spef ne ""} {
        estimate_parasitics $mode -spef_file $spef
    } else {
        estimate_parasitics $mode
    }
    set rows [time_paths $endpoints 0]
    dict set result rows [lrange $rows 0 [expr {$path_count - 1}]]
    dict set result check [lrange $rows $path_count end]
    dict set result wns [sta::worst_slack_scene [sta::find_scene ss] max]
    return $result
}
set estimates {}
dict set estimates placement_before [estimate "placement estimate, platform values" -placement]
set_wire_rc -clock -layer M5
dict set estimates placement_cts [estimate "placement estimate, clock on M5 as in the clock tree stage" -placement]
source $platform/setRC.tcl
dict set estimates global_before [estimate "global route estimate, platform values" -global_routing \
    $work/global_before.spef]

# per-layer wire length as the estimator counts it: a unit capacitance on one
# layer at a time
set unit_lengths {}
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 1e-9}]
    }
    estimate_parasitics -global_routing
    dict set unit_lengths $layer [net_caps]
}
source $platform/setRC.tcl

# Fit per-layer capacitance to the routed net capacitance over every net,
# for comparison with the timing fit.
set fit_nets [lmap net $all_nets {expr {[dict exists $routed_nets $net] ? $net : [continue]}}]
set columns [lmap layer $layers {lmap net $fit_nets {dict get $unit_lengths $layer $net}}]
set targets [lmap net $fit_nets {lindex [dict get $routed_nets $net] 0}]
set matrix {}
set vector {}
foreach column_a $columns {
    lappend matrix [lmap column_b $columns {tcl::mathop::+ {*}[lmap a $column_a b $column_b {expr {$a * $b}}]}]
    lappend vector [tcl::mathop::+ {*}[lmap a $column_a t $targets {expr {$a * $t}}]]
}
set net_fit [solve $matrix $vector]
foreach layer $layers value $net_fit {
    dict set layer_lengths $layer [tcl::mathop::+ {*}[dict values [dict get $unit_lengths $layer]]]
    puts [format "rc correlation: %s %.0f um in the estimate, per-net capacitance fit %.4f fF/um" \
        $layer [dict get $layer_lengths $layer] $value]
}

# timing fits on the worst endpoints
set routed_slacks [lmap row $routed_rows {lindex $row 0}]
set global_parameters [concat [lmap layer $layers {string cat c $layer}] [lmap layer $layers {string cat r $layer}]]
set global_fit [fit_factors -global_routing $global_parameters $paths $routed_slacks]
# Clock wires keep the platform's values. Fitted on slack they move launch
# and capture together: in the first pass of rc-corr-c the placement estimate
# matched the slack with 116 ps more launch latency than routed.
set placement_parameters {csignal rsignal}
set placement_fit [fit_factors -placement $placement_parameters $paths $routed_slacks]

# estimate on the values in the wire RC file
source $wire_rc
dict set estimates global_after [estimate "global route estimate, $wire_rc" -global_routing $work/global_after.spef]
dict set estimates placement_after [estimate "placement estimate, $wire_rc" -placement]
source $platform/setRC.tcl
source $wire_rc
foreach layer $layers {
    set db_layer [$tech findLayer $layer]
    dict set file_rc $layer [list [expr {1e-9 * [est::layer_resistance $db_layer $scene]}] \
        [expr {1e9 * [est::layer_capacitance $db_layer $scene]}]]
}
dict set file_rc signal [list [expr {1e-9 * [est::wire_signal_resistance $scene]}] \
    [expr {1e9 * [est::wire_signal_capacitance $scene]}]]
dict set file_rc clock [list [expr {1e-9 * [est::wire_clk_resistance $scene]}] \
    [expr {1e9 * [est::wire_clk_capacitance $scene]}]]
source $platform/setRC.tcl

# per-net totals of the global route estimates
set global_before_nets [spef_totals $work/global_before.spef]
set global_after_nets [spef_totals $work/global_after.spef]

# tables
proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set out [open $table_file w]
puts $out ".. Written by scripts/rc_correlation.tcl on [file tail $route_db] and [file tail $route_spef]."
puts $out ""
set rows {}
foreach {key label} {
    placement_before {placement, platform values}
    placement_cts {placement, clock wires on M5}
    placement_after {placement, wire RC file}
    global_before {global route, platform values}
    global_after {global route, wire RC file}
} {
    set estimate [dict get $estimates $key]
    lassign [error_stats $routed_rows [dict get $estimate rows]] mean rms worst within count launch capture
    lassign [error_stats $routed_check [dict get $estimate check]] check_mean check_rms check_worst check_within
    lappend rows [list $label [format %.1f $mean] [format %.1f $rms] [format %+.1f $worst] "$within of $count" \
        [format %+.1f $launch] [format %+.1f $capture] [format %.1f $check_mean] "$check_within of $count" \
        [format %.1f [expr {1e12 * [dict get $estimate wns]}]]]
}
puts $out [rst_table {Estimate {Mean error} RMS {Worst error} {Within 10 ps} {Launch clock} {Capture clock}
    {Check mean} {Check within 10 ps} WNS} $rows]
puts $out ""
puts $out [format "Routed slack on the %d worst endpoints: %.1f to %.1f ps. WNS in ps." \
    $path_count $routed_wns $routed_last]
puts $out ""

set rows {}
foreach {label nets} [list {every net} $all_nets {nets on the worst paths} $path_nets] {
    foreach {estimate_nets estimate_label} [list $global_before_nets {platform values} $global_after_nets {wire RC file}] {
        lassign [net_stats $routed_nets $estimate_nets $nets 0] count c_ratio c_rms
        lassign [net_stats $routed_nets $estimate_nets $nets 1] - r_ratio r_rms
        lappend rows [list $label $estimate_label $count [format %.3f $c_ratio] [format %.2f $c_rms] \
            [format %.3f $r_ratio] [format %.3f $r_rms]]
    }
}
puts $out [rst_table {Nets {Global route estimate} Count {C ratio} {C RMS (fF)} {R ratio} {R RMS (kOhm)}} $rows]
puts $out ""

set rows {}
foreach layer $layers value $net_fit i [lsearch -all $global_parameters c*] j [lsearch -all $global_parameters r*] {
    lassign [dict get $platform_rc $layer] r0 c0
    lassign [dict get $file_rc $layer] r1 c1
    lappend rows [list $layer [format %.0f [dict get $layer_lengths $layer]] [format %.4f $c0] [format %.4f $value] \
        [format %.3f [lindex $global_fit $i]] [format %.4f $c1] [format %.5f $r0] [format %.3f [lindex $global_fit $j]] \
        [format %.5f $r1]]
}
foreach key {signal clock} {
    lassign [dict get $platform_rc $key] r0 c0
    lassign [dict get $file_rc $key] r1 c1
    set c_factor -
    set r_factor -
    if {"c$key" in $placement_parameters} {
        set c_factor [format %.3f [lindex $placement_fit [lsearch $placement_parameters c$key]]]
        set r_factor [format %.3f [lindex $placement_fit [lsearch $placement_parameters r$key]]]
    }
    lappend rows [list "$key wires" - [format %.4f $c0] - $c_factor [format %.4f $c1] [format %.5f $r0] $r_factor \
        [format %.5f $r1]]
}
puts $out [rst_table {Layer {Length (um)} {C platform} {C net fit} {C factor} {C file} {R platform} {R factor}
    {R file}} $rows]
puts $out ""
puts $out "Length is the estimator's over every net. C in fF/um, R in kOhm/um."
close $out
puts "rc correlation: wrote $table_file"
