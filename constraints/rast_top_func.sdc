# rast_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Scan shift and test mode are off in this mode, so the scan muxes, the clock
# gates' test enables and the reset synchronizer bypasses carry no data.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Core reset
# rst_n is held released here. Its assertion is asynchronous and its release
# is timed from the synchronizer's own clock. The port reaches registers and
# partition pins directly only through the test-mode bypass, which synthesis
# merges into gates that the case analysis above cannot cut, so those paths
# would otherwise be timed as if they were real. The shift mode times rst_n.
set_case_analysis 1 [get_ports rst_n]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Vertex link
set vertex_in [get_ports {vtx_valid vtx_data[*]}]
set_input_delay {*}$core -max 400 $vertex_in
set_input_delay {*}$core -min 0 $vertex_in
set_output_delay {*}$core -max 400 [get_ports vtx_ready]
set_output_delay {*}$core -min 0 [get_ports vtx_ready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Resets
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 400 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# Test ports
# Scan chain 1 is the pclk domain's own chain. Every other chain is clocked by clk.
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 400 $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$apb -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[1]}]

# Crossings between clk and pclk
# The clocks are asynchronous, and a signal crosses only into the first stage
# of a synchronizer wrapper, into the pclk side's reset catcher, or as a
# payload that a synchronized request or acknowledge qualifies: the command
# and the die table shadow toward clk, the counters' hold copy and the command
# reply toward pclk. One clk period bounds each of these, and hold across the
# boundary has no meaning. The exceptions stay between whole clocks because
# synthesis leaves a register ungated once an exception names it, and the
# payloads are the largest clock-gated banks of the top.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB reset
# presetn is an input of the pclk domain. Its paths into pclk registers, the
# APB reset synchronizer's test bypass among them, are timed like any other
# pclk path, with setup, hold, recovery and removal. Into clk it is bounded
# by one clk period, which keeps the assertion prompt and leaves the release
# to the core's synchronizers.
set_max_delay 888 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
