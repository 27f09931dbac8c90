{
 "top": "reasm_top",
 "files": [
  "build/eco/src/rtl/reasm_pkg.sv",
  "build/eco/src/rtl/common/reasm_clock_gate.sv",
  "build/eco/src/rtl/common/reasm_sram_256x128.sv",
  "build/eco/src/rtl/common/reasm_sram_256x32.sv",
  "build/eco/src/rtl/common/reasm_sram_256x64.sv",
  "build/eco/src/rtl/common/reasm_sram_64x256.sv",
  "build/eco/src/rtl/common/reasm_sync.sv",
  "build/eco/src/rtl/buf/reasm_buf.sv",
  "build/eco/src/rtl/buf/reasm_buf_free.sv",
  "build/eco/src/rtl/buf/reasm_buf_stage.sv",
  "build/eco/src/rtl/ctx/reasm_ctx.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_bitmap.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_chain.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_done_queue.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_drop_queue.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_frag_queue.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_holes.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_job.sv",
  "build/eco/src/rtl/ctx/reasm_ctx_merge.sv",
  "build/eco/src/rtl/top/reasm_classifier.sv",
  "build/eco/src/rtl/top/reasm_clock_div.sv",
  "build/eco/src/rtl/top/reasm_distribute.sv",
  "build/eco/src/rtl/top/reasm_regs.sv",
  "build/eco/src/rtl/top/reasm_reset.sv",
  "build/eco/src/rtl/top/reasm_top.sv",
  "build/eco/src/rtl/top/reasm_translator.sv",
  "build/eco/src/rtl/top/reasm_walker.sv",
  "build/eco/src/rtl/top/reasm_west_axi.sv",
  "build/eco/src/rtl/top/reasm_west_fifo.sv",
  "build/eco/src/rtl/top/reasm_xlat_packer.sv",
  "build/eco/src/rtl/top/reasm_xlat_session.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "reasm_tb",
  "files": [
   "build/eco/src/tb/reasm_ref_pkg.sv",
   "build/eco/src/tb/reasm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=drops",
   "+test=long_short",
   "+test=mtu576",
   "+test=axi_reset",
   "+test=rst_reset",
   "+test=aging",
   "+test=session",
   "+test=registers",
   "+test=order",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "defines": [
   "REASM_ECO_OVERLAP"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/tb/reasm_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram7_64x256",
  "fakeram_256x64",
  "reasm_buf",
  "reasm_ctx"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/reasm_top/config.mk",
  "sdc": [
   "constraints/reasm_top.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
