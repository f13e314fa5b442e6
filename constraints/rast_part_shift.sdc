# rast_part, test mode: scan shift and capture (times in ps, loads in fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
# test_mode opens the root clock gate whatever clk_en, reset or MBIST do.
# scan_en stays free, so that both the shift (SI) and the stuck-at capture
# (D, with the inferred gates on their enables) paths are timed here.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets half of the 10 ns shift clock.

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# triangle bus
set_input_delay {*}$outside -max 5000 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$outside -max 5000 [get_ports tri_ready]
set_output_delay {*}$outside -min 0 [get_ports tri_ready]

# coverage link
# The lane's early clock does not depend on the period, so cov_ready keeps
# its functional minimum.
set_input_delay {*}$outside -max 5000 [get_ports cov_ready]
set_input_delay {*}$outside -min -190 [get_ports cov_ready]
set_output_delay {*}$outside -max 5000 [get_ports {cov_valid cov_data[*] cov_last cov_blank}]
set_output_delay {*}$outside -min 0 [get_ports {cov_valid cov_data[*] cov_last cov_blank}]

# control and status
set_input_delay {*}$outside -max 5000 [get_ports {clk_en rst_n bist_start part_id[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {clk_en rst_n bist_start part_id[*] scan_en}]
set_output_delay {*}$outside -max 5000 [get_ports {busy stat_block stat_active stat_stall bist_done bist_fail bist_fail_sram[*]}]
set_output_delay {*}$outside -min 0 [get_ports {busy stat_block stat_active stat_stall bist_done bist_fail bist_fail_sram[*]}]
