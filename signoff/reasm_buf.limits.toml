# dryas-reasm cell buffer bank, placed four times: the specification's limits
kind = "block"
kit = "asap7"
cells = 9000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# SRAM power for IR-drop analysis
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }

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

# Outline at 54% starting utilization (frozen RTL), with row and site rounding
[[goal]]
figure = "die_area_um2"
max = 14720
