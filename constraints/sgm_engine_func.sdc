# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name reg_clk -period 20 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The flow reads this file with scan_en and test_mode left free, so that
# repair buffers both nets and fixes hold on the shift paths too.
if {![info exists ::test_pins_free] || !$::test_pins_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
# The block's timing views leave the drivers out, since the chip's own
# drivers time those ports.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]

# COST AND SUM PORTS
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {cost_valid cost_data[*] sum_credit[*] sum_pause}]
set core_outputs [get_ports {cost_ready sum_valid sum_data[*]}]
set_input_delay {*}$core_side -max 3.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 3.4 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# REGISTER PORT
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 9.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 9.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# SCAN PORTS
# The first flop of each chain still checks its scan data pin in this mode,
# and the last one drives a scan output. Both get the budgets of their
# chain's functional ports (chains 0 to 6 on clk, chain 7 on reg_clk).
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 3.0 $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max 3.4 $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$register_side -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_side -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[7]}]
# With the test pins left free, the flow sees them as static inputs that
# settle within a core period.
if {[info exists ::test_pins_free] && $::test_pins_free} {
    set_input_delay {*}$core_side 0.0 [get_ports {scan_en test_mode}]
}

# RESETS
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so the pins get a bound of one core period instead of a
# budget. rst_n has a synchronizer on each clock, since the register port
# holds its core requests while the core is in reset.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers take care of the release, so removal is not checked
# from the pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# The configuration set and the stall-count snapshot are held on one side
# while a request crosses through two-flop synchronizers. One core period
# bounds each crossing in both directions.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so hold between them means nothing and the
# synchronizers absorb the skew.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
