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
  "top": "reasm_buf_port_tb",
  "files": [
   "tb/buf/reasm_buf_port_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 5,
  "plusargs": [
   "+test=fill",
   "+test=order",
   "+test=credits",
   "+test=reset",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/buf.rst",
 "model": "tb/buf/reasm_buf_port_tb.sv",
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
