include = ["signoff/reasm_top.limits.toml", "signoff/reasm_top.common.toml"]
design = "designs/reasm_top.json"

[files]
synth = "build/reasm_top/synth/1_2_yosys.v"
odb = "build/reasm_top/final.odb"
gds = "build/reasm_top/final.gds"

# Hardened partitions, placed from their own abstracts and timing views
[[macro]]
name = "reasm_buf"
lef = "build/reasm_buf/reasm_buf.lef"
gds = "build/reasm_buf/final.gds"
lib = { slow = "build/reasm_buf/reasm_buf_SS.lib", typical = "build/reasm_buf/reasm_buf_TT.lib", fast = "build/reasm_buf/reasm_buf_FF.lib" }

[[macro]]
name = "reasm_ctx"
lef = "build/reasm_ctx/reasm_ctx.lef"
gds = "build/reasm_ctx/final.gds"
lib = { slow = "build/reasm_ctx/reasm_ctx_SS.lib", typical = "build/reasm_ctx/reasm_ctx_TT.lib", fast = "build/reasm_ctx/reasm_ctx_FF.lib" }
