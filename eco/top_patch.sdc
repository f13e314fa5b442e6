# Clocks of the top's gate-level patch, as the routed top gives them
create_clock -name clk -period 888 [get_ports {core_clk hold_clk}]
create_clock -name pclk -period 10000 [get_ports {pclk snap_clk}]
set_clock_groups -asynchronous -group {clk} -group {pclk}
set_input_delay 300 -clock clk [get_ports {rst_n core_reset_qn part_fail_sram* state_qn* hold_count_qn* core_idle_qn done_dropped_qn* done_seen_qn* stale_next_old test_mode}]
set_input_delay 300 -clock pclk [get_ports {presetn apb_reset_qn paddr* psel penable pwrite pready_q_qn ctrl_issued_qn read_waiting_qn read_refreshed_qn snapshot_valid_qn stale_seen_qn core_up_qn refresh_req_qn ack_synced_qn *_next_old}]
set_output_delay 100 -clock clk [get_ports stale_next]
set_output_delay 100 -clock pclk [get_ports {prdata_next[*] pslverr_next pready_q_next read_waiting_next read_refreshed_next ctrl_issued_next}]
