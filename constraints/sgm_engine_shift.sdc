# CLOCKS
create_clock -name clk -period 40 [get_ports clk]
create_clock -name reg_clk -period 40 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift: every flop takes its scan data, the clock gates are held open and
# the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# SCAN PORTS
# The tester drives and samples the chains within a quarter period.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 10.0 $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max 10.0 $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$register_side -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_side -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# These hold still while the chains shift. They keep their functional
# budgets so that the flops' data pins, which are still checked, stay timed.
set core_inputs [get_ports {cost_valid cost_data[*] sum_credit[*] sum_pause}]
set core_outputs [get_ports {cost_ready sum_valid sum_data[*]}]
set_input_delay {*}$core_side -max 3.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 3.4 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 9.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 9.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# RESETS
# In test mode the reset pins drive every flop directly. They stay inactive
# while the chains shift and get a bound instead of a budget.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Removal is the tester's to respect, since the pins are asynchronous.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# The functional crossings stay in place during shift. They keep the bound
# of the functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so hold between them means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
