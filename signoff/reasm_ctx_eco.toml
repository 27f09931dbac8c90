include = "signoff/reasm_ctx.limits.toml"
design = "designs/reasm_ctx_eco.json"

# The ECO build: the overlap rule patched into the frozen engine's routed
# database by make eco
[files]
synth = "build/eco/reasm_ctx/synth/1_2_yosys.v"
odb = "build/eco/reasm_ctx/final.odb"
gds = "build/eco/reasm_ctx/final.gds"

[frozen]
start = "build/reasm_ctx/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO keeps the engine's outline, pins and clock tree, so the top's floorplan and trunk stand"

[[mode]]
name = "func"
sdc = ["constraints/partition.func.sdc", "constraints/partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition.shift.sdc", "constraints/partition.sdc"]

# Port budgets as at the frozen level
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# The change's own size
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 100

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
