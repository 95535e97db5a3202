# Stage timing summary

# Print slack and clock latency at each corner under a label, and keep the
# worst paths under reports/ by stage. A clock that reaches no register
# prints no latency.
proc report_stage {stage {label ""}} {
    if {$label eq ""} {
        set label $stage
    }
    global results corners
    set reports $results/reports
    file mkdir $reports
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
            > $reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
            > $reports/${stage}_hold_$corner.txt
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]

        foreach clock [all_clocks] {
            set name [get_name $clock]
            set text [sta::redirect_string_begin; report_clock_latency -clocks $clock -scenes $corner -digits 1; sta::redirect_string_end]
            set file [open $reports/${stage}_latency_${name}_$corner.txt w]
            puts $file $text
            close $file
            # first block is the rising edge
            if {[regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> early late]} {
                puts [format "%s: %s clock %s latency %.1f to %.1f ps, spread %.1f ps" $label $corner $name \
                    $early $late [expr {$late - $early}]]
            }
        }
    }
    set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -max_fanout -violators; sta::redirect_string_end]
    set file [open $reports/${stage}_electrical.txt w]
    puts $file $text
    close $file
    puts "$label: [regexp -all {VIOLATED} $text] slew, capacitance or fanout violations"
}
