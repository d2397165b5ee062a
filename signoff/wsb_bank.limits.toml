# Bikaner-WSB bank partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 23,000 cells
cells = 46000

# Bank share of the 2% static drop
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# Power and drop at the slow corner, SRAM power at full rate
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Outline at 54% utilization: the routed bank's cells, taps and SRAMs over a
# core 216 um tall come to 77.7 um of core width, 79.9 um of die width
[[goal]]
figure = "die_area_um2"
max = 17600
