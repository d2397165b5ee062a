# Bikaner-WSB top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 14,000 spine cells
cells = 28000

# Top share of the 2% static drop, sensor supply included
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and drop at the slow corner, thermal sensor supply
[power]
corner = "SS"
macro_mw.tsdm = 0.5

# Register port and core clocks
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0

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

# Link side
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Memory controller side
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port at half its period
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock, reset and test ports, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput each way from the workload run, and uncontended drain latency
[[goal]]
figure = "bench_ingest_gbyte_per_s"
min = 36.0

[[goal]]
figure = "bench_drain_gbyte_per_s"
min = 36.0

[[goal]]
figure = "bench_drain_latency_cycles"
max = 10

# Outline from the banks at 54% utilization: two 79.9 um bank columns beside
# the 60.5 um spine, two 220.3 um banks and an 8.6 um channel tall
[[goal]]
figure = "die_area_um2"
max = 105800
