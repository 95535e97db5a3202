# sqrd_top scan shift mode

# shift clocks
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $period [get_ports HCLK]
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

# Hold scan_en and scan_mode high, since this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan chains, 0 to 4 on clk and 5 on hclk
set scan_budget [expr {0.40 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[5]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[5]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[5]}]

# functional ports at their functional shares of the shift period
set stream_budget [expr {0.45 * $period}]
set_input_delay {*}$outside -max $stream_budget [get_ports {est_valid est_last est_data[*] det_ready}]
set_input_delay {*}$outside -min 0 [get_ports {est_valid est_last est_data[*] det_ready}]
set_output_delay {*}$outside -max $stream_budget [get_ports {est_ready det_valid det_last det_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {est_ready det_valid det_last det_data[*]}]
set fabric_budget [expr {0.50 * $period}]
set ahb_inputs [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HBURST[*] HPROT[*] HWDATA[*] HREADY}]
set ahb_outputs [get_ports {HRDATA[*] HREADYOUT HRESP irq}]
set_input_delay {*}$fabric -max $fabric_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $fabric_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan_mode bypasses the reset synchronizer, so rst_n reaches the compute
# flops directly and is timed as a clk input here.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The two clocks stay asynchronous in shift, and no chain crosses between
# them. Functional crossings are bounded to one shift period without hold.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
