{"top": "reasm_top",
 "files": ["rtl/reasm_pkg.sv",
           "rtl/common/reasm_sram_256x128.sv", "rtl/common/reasm_sram_256x32.sv",
           "rtl/common/reasm_sram_64x256.sv", "rtl/common/reasm_sram_256x64.sv",
           "rtl/common/reasm_sync.sv", "rtl/common/reasm_clock_gate.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "reasm_tb", "files": ["tb/reasm_tb.sv"], "inc": [], "data": [], "seconds": 40,
           "plusargs": ["+test=workload"]},
 "spec": "doc/plan.rst", "model": "tb/reasm_ref_pkg.sv",
 "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64"],
 "platform": "asap7",
 "flow": {"config": "flow/reasm_top/config.mk", "sdc": ["constraints/reasm_top.func.sdc"]},
 "goal": {"figure": null, "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
