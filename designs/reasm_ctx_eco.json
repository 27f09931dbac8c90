{
 "top": "reasm_ctx",
 "files": [
  "build/eco/src/rtl/reasm_pkg.sv",
  "build/eco/src/rtl/common/reasm_sram_64x256.sv",
  "build/eco/src/rtl/common/reasm_sram_256x64.sv",
  "build/eco/src/rtl/common/reasm_clock_gate.sv",
  "build/eco/src/rtl/ctx/*.sv"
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
   "tb/models/fakeram7_256x32.sv",
   "tb/models/fakeram_256x128.sv",
   "build/eco/src/rtl/common/reasm_sram_256x128.sv",
   "build/eco/src/rtl/common/reasm_sram_256x32.sv",
   "build/eco/src/rtl/common/reasm_sync.sv",
   "build/eco/src/rtl/buf/*.sv",
   "build/eco/src/rtl/top/*.sv",
   "build/eco/src/tb/reasm_ref_pkg.sv",
   "build/eco/src/tb/reasm_tb.sv"
  ],
  "instance": "dut.u_ctx",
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
 "spec": "doc/ctx.rst",
 "model": "build/eco/src/tb/reasm_ref_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/reasm_ctx/config.mk",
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