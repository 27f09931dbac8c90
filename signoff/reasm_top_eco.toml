include = ["signoff/reasm_top.limits.toml", "signoff/reasm_top.common.toml"]
design = "designs/reasm_top_eco.json"

# The ECO build of the top (make eco-top): the frozen top's own netlist,
# placement and wires on the ECO's context engine, whose outline and pins are
# the frozen engine's
[files]
synth = "build/reasm_top/synth/1_2_yosys.v"
odb = "build/eco/reasm_top/final.odb"
gds = "build/eco/reasm_top/final.gds"

[frozen]
start = "build/reasm_top/final.odb"
keep = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "via"]
reason = "the overlap rule changes only the context engine, inside its outline and behind its pins, so the top keeps its own cells, places and wires"

# The change's own size at the top: nothing added, moved or routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Hardened partitions: the frozen bank, and the ECO's context engine
[[macro]]
name = "reasm_buf"
lef = "build/reasm_buf/reasm_buf.lef"
gds = "build/reasm_buf/final.gds"
lib = { slow = "build/reasm_buf/reasm_buf_SS.lib", typical = "build/reasm_buf/reasm_buf_TT.lib", fast = "build/reasm_buf/reasm_buf_FF.lib" }

[[macro]]
name = "reasm_ctx"
lef = "build/eco/reasm_ctx/reasm_ctx.lef"
gds = "build/eco/reasm_ctx/final.gds"
lib = { slow = "build/eco/reasm_ctx/reasm_ctx_SS.lib", typical = "build/eco/reasm_ctx/reasm_ctx_TT.lib", fast = "build/eco/reasm_ctx/reasm_ctx_FF.lib" }
