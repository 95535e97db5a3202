# Procedures shared by the ECO's repair and route sessions

# HOLD_PORTS names inputs whose hold check the functional constraints drop
# but another mode keeps: at the top, scan_mode bypasses the reset
# synchronizer, so the shift constraints time rst_n into its first stage with
# a minimum input delay of 0, while the functional ones treat it as
# asynchronous. The repair gets their hold checks back.
proc keep_port_holds {} {
    if {[info exists ::env(HOLD_PORTS)]} {
        foreach port $::env(HOLD_PORTS) {
            unset_path_exceptions -hold -from [get_ports $port]
        }
    }
}

# Count slew and capacitance misses in shift mode, with the case analysis on
# the scan enables lifted, since the functional constraints hold them
# constant and a constant net has no slew to check.
proc restore_constraints {} {
    read_sdc $::env(FLOW_SDC)
    keep_port_holds
    set_propagated_clock [all_clocks]
}
proc lift_scan_cases {} {
    foreach port {scan_en scan_mode} {
        if {[llength [get_ports -quiet $port]]} {
            unset_case_analysis [get_ports $port]
        }
    }
}
proc shift_electrical_misses {} {
    lift_scan_cases
    set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; sta::redirect_string_end]
    restore_constraints
    return [regexp -all {VIOLATED} $text]
}

