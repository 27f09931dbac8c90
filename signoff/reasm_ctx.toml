include = "signoff/reasm_ctx.limits.toml"
design = "designs/reasm_ctx.json"

[files]
synth = "build/reasm_ctx/synth/1_2_yosys.v"
odb = "build/reasm_ctx/final.odb"
gds = "build/reasm_ctx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/partition.func.sdc", "constraints/partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition.shift.sdc", "constraints/partition.sdc"]

# Port budgets: every port has a register beside the context engine's edge,
# so the top keeps 70% of each crossing cycle for its own register and wires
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

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
