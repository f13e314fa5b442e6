{
 "top": "rast_top",
 "files": [
  "rtl/common/clk_gate.sv",
  "rtl/part/sram_list.sv",
  "rtl/part/sram_cov.sv",
  "rtl/part/tri_in.sv",
  "rtl/part/list_ctl.sv",
  "rtl/part/tri_setup.sv",
  "rtl/part/walker.sv",
  "rtl/part/tester.sv",
  "rtl/part/cov_buf.sv",
  "rtl/part/stream_out.sv",
  "rtl/part/mbist.sv",
  "rtl/part/rast_part.sv",
  "rtl/common/rst_sync.sv",
  "rtl/common/cdc_sync.sv",
  "rtl/common/cdc_handshake.sv",
  "rtl/top/vtx_in.sv",
  "rtl/top/die_table.sv",
  "rtl/top/xform.sv",
  "rtl/top/tri_asm.sv",
  "rtl/top/binner.sv",
  "rtl/top/spine.sv",
  "rtl/top/apb_regs.sv",
  "rtl/top/perf.sv",
  "rtl/top/bist_ctl.sv",
  "rtl/top/core_wake.sv",
  "rtl/top/ser_lane.sv",
  "rtl/top/rast_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rast_tb",
  "files": [
   "tb/sram_fault_pkg.sv",
   "tb/lane_pkg.sv",
   "tb/rast_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=full_load",
   "+test=partial_load",
   "+test=idle",
   "+test=random",
   "+test=fill_rule",
   "+test=overflow",
   "+test=backpressure",
   "+test=resets",
   "+test=apb",
   "+test=errors",
   "+test=mbist",
   "+test=clock_gate"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rast_model.py",
 "macros": [
  "rast_part",
  "ser_lane",
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/rast_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fill_blocks_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Tile型三角形多向并行扫描算法的设计 (Computer Engineering and Design, 2020, issue 8), section 2.1 and the incremental edge evaluation of section 2.2"
  ]
 }
}