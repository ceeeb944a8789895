# csip scan shift mode (times in ps, loads in fF)
set clk_period 10000.0
set pclk_period 10000.0
set crossing_bound 1162.57

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Transition limits
# The same as in the functional mode, since the tree and the data nets
# are the same.
set_max_transition -clock_path 60 [get_clocks {clk pclk}]
set_max_transition -data_path 160 [get_clocks {clk pclk}]
set_max_transition 160 [current_design]

# Shift mode holds every scan flop and clock gate in test.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set budget 5000

# Main clock domain
set clk_inputs [get_ports {snap_valid snap_data[*] snap_last coef_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {snap_ready coef_valid coef_data[*] coef_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# APB clock domain and its chain
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$pclk_outside -max $budget $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max $budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# rst_n and presetn are asynchronous and enter through two-flop
# synchronizers, so they get a bound of one clk period and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous in shift too. Crossings keep the bound of
# one functional clk period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same bound from pclk to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
