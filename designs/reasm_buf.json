{
 "top": "reasm_buf",
 "files": [
  "rtl/reasm_pkg.sv",
  "rtl/common/reasm_sram_256x128.sv",
  "rtl/common/reasm_sram_256x32.sv",
  "rtl/common/reasm_clock_gate.sv",
  "rtl/buf/reasm_buf_stage.sv",
  "rtl/buf/reasm_buf_free.sv",
  "rtl/buf/reasm_buf.sv"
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
  "sync": true
 },
 "bench": {
  "top": "reasm_tb",
  "files": [
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeram7_64x256.sv",
   "rtl/common/reasm_sram_64x256.sv",
   "rtl/common/reasm_sram_256x64.sv",
   "rtl/common/reasm_sync.sv",
   "rtl/ctx/*.sv",
   "rtl/top/*.sv",
   "tb/reasm_ref_pkg.sv",
   "tb/reasm_tb.sv"
  ],
  "instance": "dut.u_buf0",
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
  ]
 },
 "spec": "doc/buf.rst",
 "model": "tb/reasm_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/reasm_buf/config.mk",
  "sdc": [
   "constraints/partition.func.sdc",
   "constraints/partition.sdc"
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
