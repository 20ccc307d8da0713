# Elderberry-AGG bank partition, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline of the 1.0 GHz grade: 54% partition utilization
[[goal]]
figure = "die_area_um2"
max = 27200
