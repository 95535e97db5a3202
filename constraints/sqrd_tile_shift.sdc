# sqrd_tile scan shift mode

# shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en high, since this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
# The clock port loses its driving cell while timing views are written, since
# write_timing_model would add that cell's delay to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set scan_budget [expr {0.40 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# chain, west in and east out
set chain_budget [expr {0.40 * $period}]
set_input_delay {*}$outside -max $chain_budget [get_ports chain_in_*]
set_input_delay {*}$outside -min 0 [get_ports chain_in_*]
set_output_delay {*}$outside -max $chain_budget [get_ports chain_out_*]
set_output_delay {*}$outside -min 0 [get_ports chain_out_*]

# result port
set result_budget [expr {0.65 * $period}]
set_input_delay {*}$outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $result_budget [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_last res_data[*]}]

# reset
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
