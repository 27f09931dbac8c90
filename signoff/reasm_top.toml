include = "signoff/reasm_top.limits.toml"
design = "designs/reasm_top.json"

[files]
synth = "build/reasm_top/synth/1_2_yosys.v"
odb = "build/reasm_top/final.odb"
gds = "build/reasm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reasm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after global placement"

# The one chain link from a clk flop to an axi_clk flop
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain changes clock"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
