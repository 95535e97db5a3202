# sqrd_top functional mode

# compute clock
set period 904.22
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
set fabric_period 4069.01
create_clock -name hclk -period $fabric_period [get_ports HCLK]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan off, because shift is timed in its own mode. The enables reach
# every flop and the reset bypass, so a budget on them here would put every
# flop on a port path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# estimator stream
set stream_budget [expr {0.45 * $period}]
set_input_delay {*}$outside -max $stream_budget [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {est_valid est_last est_data[*]}]
set_output_delay {*}$outside -max $stream_budget [get_ports est_ready]
set_output_delay {*}$outside -min 0 [get_ports est_ready]

# detector stream
set_input_delay {*}$outside -max $stream_budget [get_ports det_ready]
set_input_delay {*}$outside -min 0 [get_ports det_ready]
set_output_delay {*}$outside -max $stream_budget [get_ports {det_valid det_last det_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {det_valid det_last det_data[*]}]

# AHB-Lite, interrupt and the fabric reset, which AMBA releases on HCLK
set fabric_budget [expr {0.50 * $fabric_period}]
set ahb_inputs [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HBURST[*] HPROT[*] HWDATA[*] HREADY}]
set ahb_outputs [get_ports {HRDATA[*] HREADYOUT HRESP irq}]
set_input_delay {*}$fabric -max $fabric_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $fabric_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan data, by the domain of each chain
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[5]}]

# rst_n is asynchronous at the pin and enters the reset synchronizer, so
# only its wire delay to the first stage is bounded, to one compute period,
# and it has no hold check. The zero input delay only gives
# the path a start, which the bound then replaces.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing goes through a synchronizer
# or carries data held until a synchronized request, so each is bounded to
# one compute period and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
