# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional operation: no shift, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the synchronizer bypass is off.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it gets twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# WRITE LINK
set write_inputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_input_delay {*}$main -max 380 $write_inputs
set_input_delay {*}$main -min 0 $write_inputs
set_output_delay {*}$main -max 380 [get_ports wr_ready]
set_output_delay {*}$main -min 0 [get_ports wr_ready]

# READ REQUEST
set request_inputs [get_ports {req_valid req_addr[*] req_tag[*]}]
set_input_delay {*}$main -max 425 $request_inputs
set_input_delay {*}$main -min 0 $request_inputs
set_output_delay {*}$main -max 425 [get_ports req_ready]
set_output_delay {*}$main -min 0 [get_ports req_ready]

# COMMIT
set commit_outputs [get_ports {commit_valid commit_addr[*]}]
set_output_delay {*}$main -max 380 $commit_outputs
set_output_delay {*}$main -min 0 $commit_outputs

# READ DATA
set read_outputs [get_ports {rd_valid rd_data[*] rd_tag[*]}]
set_output_delay {*}$main -max 470 $read_outputs
set_output_delay {*}$main -min 0 $read_outputs

# RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_ready}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST
set main_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$main -max [expr {0.4 * 943}] $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$main -max [expr {0.4 * 943}] $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n asserts asynchronously and is released by its two-flop synchronizer, so it is bounded and not timed to clk.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for the asynchronous main reset.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts asynchronously and is released by its synchronizer, so it is bounded by the ring budget.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold has no meaning for the asynchronous ring reset.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Data from clk to ring_clk is held until a synchronized request qualifies it, so one clk period bounds it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Data from ring_clk to clk is held until a synchronized request qualifies it, so one clk period bounds it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
