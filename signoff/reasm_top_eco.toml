include = "signoff/reasm_top.limits.toml"
design = "designs/reasm_top_eco.json"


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

# Register slave and session response bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is 0 (dryas-reasm interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[*]"]
reason = "every write is of the whole word and wstrb is ignored (dryas-reasm interface, Registers)"

[[allow]]
what = "unread_input"
names = ["sess_rsp_data[1]", "sess_rsp_data[2]", "sess_rsp_data[3]", "sess_rsp_data[4]", "sess_rsp_data[5]", "sess_rsp_data[6]", "sess_rsp_data[7]", "sess_rsp_data[8]", "sess_rsp_data[9]", "sess_rsp_data[10]", "sess_rsp_data[11]", "sess_rsp_data[12]", "sess_rsp_data[13]", "sess_rsp_data[14]", "sess_rsp_data[15]"]
reason = "bits 15 to 1 of a session response are unused (dryas-reasm interface, Ports)"

# SRAM models of the bench, which the ECO leaves as they are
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
