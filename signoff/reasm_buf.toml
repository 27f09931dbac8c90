include = "signoff/reasm_buf.limits.toml"
design = "designs/reasm_buf.json"

[files]
synth = "build/reasm_buf/synth/1_2_yosys.v"
odb = "build/reasm_buf/final.odb"
gds = "build/reasm_buf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/partition.func.sdc", "constraints/partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition.shift.sdc", "constraints/partition.sdc"]

# Port budgets: every port has a register beside the bank's edge, so the top
# keeps 70% of each crossing cycle for its own register and wires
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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
