# csip functional mode (times in ps, loads in fF)
set clk_period 1162.57
set pclk_period 10000.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Transition limits
# The tree is built at SS to 60 ps at every clock pin, the limit that the
# kit's registers and gates are timed well inside. Data pins are held to
# 160 ps, the last point of the kit's delay tables below their 320 ps edge
# and about 14% of the clk period, so that no delay is read from the
# tables' widest step or past it.
set_max_transition -clock_path 60 [get_clocks {clk pclk}]
set_max_transition -data_path 160 [get_clocks {clk pclk}]
# The resizer reads only a limit on the design, so the data limit is set
# there too; clock pins keep the tighter clock-path limit.
set_max_transition 160 [current_design]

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

# Snapshot interface, west edge
set snap_inputs [get_ports {snap_valid snap_data[*] snap_last}]
set_input_delay {*}$clk_outside -max 520 $snap_inputs
set_input_delay {*}$clk_outside -min 0 $snap_inputs
set_output_delay {*}$clk_outside -max 520 [get_ports snap_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports snap_ready]

# Coefficient interface, east edge
set_input_delay {*}$clk_outside -max 465 [get_ports coef_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports coef_ready]
set coef_outputs [get_ports {coef_valid coef_data[*] coef_last}]
set_output_delay {*}$clk_outside -max 465 $coef_outputs
set_output_delay {*}$clk_outside -min 0 $coef_outputs

# APB register file
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan ports carry nothing in this mode; they get half a period of their
# chain's clock so that the enable tree and the chain ends stay timed.
# scan_en is timed from clk alone; see below for its pclk loads.
set clk_scan_budget [expr {$clk_period / 2}]
set pclk_scan_budget [expr {$pclk_period / 2}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 [concat $clk_scan_inputs [get_ports scan_en]]

# scan_en
# The flow sets CSIP_SCAN_FREE and leaves scan_en free, so that the shift
# paths through the scan multiplexers get hold repair in the same run. Its
# budget then counts from the mean clock arrival itself, because its pclk
# loads have only the crossing bound below and the tree's latency would
# otherwise use that bound up.
if {[info exists ::env(CSIP_SCAN_FREE)]} {
    set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]
} else {
    set_input_delay {*}$clk_outside -max $clk_scan_budget [get_ports scan_en]
    # scan_en is held at 0 by the system in the functional mode.
    set_case_analysis 0 [get_ports scan_en]
}
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# rst_n and presetn are asynchronous and enter through two-flop
# synchronizers, so they get a bound of one clk period and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Every crossing goes through a synchronizer
# or a held handshake word, so it is bounded by one clk period instead of
# a relation between the clocks, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same bound from pclk to clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
