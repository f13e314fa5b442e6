rtl/common/cdc_handshake.sv
rtl/common/cdc_sync.sv
rtl/common/clk_gate.sv
rtl/common/rst_sync.sv
rtl/part/cov_buf.sv
rtl/part/list_ctl.sv
rtl/part/mbist.sv
rtl/part/rast_part.sv
rtl/part/sram_cov.sv
rtl/part/sram_list.sv
rtl/part/stream_out.sv
rtl/part/tester.sv
rtl/part/tri_in.sv
rtl/part/tri_setup.sv
rtl/part/walker.sv
rtl/top/apb_regs.sv
rtl/top/binner.sv
rtl/top/bist_ctl.sv
rtl/top/core_wake.sv
rtl/top/die_table.sv
rtl/top/perf.sv
rtl/top/rast_top.sv
rtl/top/spine.sv
rtl/top/tri_asm.sv
rtl/top/vtx_in.sv
rtl/top/xform.sv
tb/sram_fault_pkg.sv
sim/fakeram_256x128.sv
sim/fakeregfile_64x64.sv
sim/ser_lane_model.sv
tb/lane_pkg.sv
tb/rast_tb.sv
tb/top_gate_probe.sv
