# dryas-reasm top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress stream, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Egress stream, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Session lookup, north edge
[[timing.port]]
name = "sess_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite, south edge, timed from the forwarded axi_clk_out pin
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan, south edge
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock, resets and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_in_rate"
min = 0.98

[[goal]]
figure = "bench_out_rate"
min = 0.98

[[goal]]
figure = "bench_fragment_cycles"
max = 4.0

# Outline: 1.5:1 around the partitions, 11.80 um channels and the top's spine
[[goal]]
figure = "die_area_um2"
max = 103400
