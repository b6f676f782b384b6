# Shangqiu-BAG port partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

# the partition's share of the 3% static drop
[limits]
ir_drop_pct = 0.5

# partitions route and carry their supply on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline fixed at RTL freeze: 138.672 x 126.36 um, a core sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17523
