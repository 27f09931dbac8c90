include = "signoff/reasm_top.limits.toml"
design = "designs/reasm_top.json"

[[mode]]
name = "func"
sdc = ["constraints/reasm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_top.shift.sdc"]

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

[[macro]]
name = "reasm_ctx"
