{
 "top": "rast_top",
 "files": [
  "build/eco/src/rtl/common/clk_gate.sv",
  "build/eco/src/rtl/part/sram_list.sv",
  "build/eco/src/rtl/part/sram_cov.sv",
  "build/eco/src/rtl/part/tri_in.sv",
  "build/eco/src/rtl/part/list_ctl.sv",
  "build/eco/src/rtl/part/tri_setup.sv",
  "build/eco/src/rtl/part/walker.sv",
  "build/eco/src/rtl/part/tester.sv",
  "build/eco/src/rtl/part/cov_buf.sv",
  "build/eco/src/rtl/part/stream_out.sv",
  "build/eco/src/rtl/part/mbist.sv",
  "build/eco/src/rtl/part/rast_part.sv",
  "build/eco/src/rtl/common/rst_sync.sv",
  "build/eco/src/rtl/common/cdc_sync.sv",
  "build/eco/src/rtl/common/cdc_handshake.sv",
  "build/eco/src/rtl/top/vtx_in.sv",
  "build/eco/src/rtl/top/die_table.sv",
  "build/eco/src/rtl/top/xform.sv",
  "build/eco/src/rtl/top/tri_asm.sv",
  "build/eco/src/rtl/top/binner.sv",
  "build/eco/src/rtl/top/spine.sv",
  "build/eco/src/rtl/top/apb_regs.sv",
  "build/eco/src/rtl/top/perf.sv",
  "build/eco/src/rtl/top/bist_ctl.sv",
  "build/eco/src/rtl/top/core_wake.sv",
  "build/eco/src/rtl/top/ser_lane.sv",
  "build/eco/src/rtl/top/rast_top.sv"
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
   "build/eco/src/tb/sram_fault_pkg.sv",
   "build/eco/src/tb/lane_pkg.sv",
   "build/eco/src/tb/rast_tb.sv"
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
 "model": "build/eco/src/model/rast_model.py",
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
