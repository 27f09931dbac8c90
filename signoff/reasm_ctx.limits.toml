# dryas-reasm context engine: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# SRAM power for IR-drop analysis
[power]
macro_mw = { fakeram7_64x256 = 3.5, fakeram_256x64 = 1.8 }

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

# Outline at 52% starting utilization (frozen RTL), with row and site rounding
[[goal]]
figure = "die_area_um2"
max = 25610
