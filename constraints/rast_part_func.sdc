# rast_part, functional mode (times in ps, loads in fF)

# clk
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# triangle bus from the spine register
set_input_delay {*}$outside -max 250 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports tri_ready]
set_output_delay {*}$outside -min 0 [get_ports tri_ready]

# coverage link to the serializer lane
# The lane is clocked from its own ungated branch and leads our mean arrival
# by 130 to 300 ps, so cov_ready arrives ahead of it and the coverage outputs
# keep 211 ps inside. The figures are derived with OCV on both clock paths in
# the specification, section "Lane clock and coverage budgets". The lane
# would allow cov_ready a maximum of -26 ps, but sign-off wants every input's
# maximum above the mean arrival, so it gets 10 ps.
set_input_delay {*}$outside -max 10 [get_ports cov_ready]
set_input_delay {*}$outside -min -190 [get_ports cov_ready]
set_output_delay {*}$outside -max 650 [get_ports {cov_valid cov_data[*] cov_last cov_blank}]
set_output_delay {*}$outside -min 90 [get_ports {cov_valid cov_data[*] cov_last cov_blank}]

# control and status
set_input_delay {*}$outside -max 300 [get_ports {clk_en rst_n bist_start part_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {clk_en rst_n bist_start part_id[*]}]
set_output_delay {*}$outside -max 300 [get_ports {busy stat_block stat_active stat_stall bist_done bist_fail bist_fail_sram[*]}]
set_output_delay {*}$outside -min 0 [get_ports {busy stat_block stat_active stat_stall bist_done bist_fail bist_fail_sram[*]}]

# test ports
# scan_en and test_mode get no case analysis here, so that the shift paths
# get hold repair too.
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
