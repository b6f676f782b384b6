# Shangqiu-BAG top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; ceiling at twice that
cells = 32000

# the 3% static drop is shared as 2.5% at the top and 0.5% in each partition
[limits]
ir_drop_pct = 2.5

# signals to M7; M8 and M9 carry the supply
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports in functional mode
[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput: one word in and one word out per cycle, 544 Gb/s
[[goal]]
figure = "bench_port_gbps"
min = 544

# slot start at the top to the first payload word at a port output
[[goal]]
figure = "bench_max_slot_latency"
max = 9

# outline fixed at RTL freeze: 664.2 x 332.1 um, from eight partitions sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 220581
