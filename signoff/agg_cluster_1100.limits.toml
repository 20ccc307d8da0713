# Elderberry-AGG cluster top, 1.1 GHz grade: limits from the specification
# port budgets keep their share of the core period (50%, 40% and 45%), rounded up to 5 ps
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock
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

# register clock
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ingest
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# watermark
[[timing.port]]
name = "wm_*"
modes = ["func"]
input_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# egress
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the workload run
# FIGURE ingest_samples_per_kcycle, evict_records_per_kcycle, watermark_wait_cycles
[[goal]]
figure = "bench_ingest_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_evict_records_per_kcycle"
min = 1000

[[goal]]
figure = "bench_watermark_wait_cycles"
max = 9

# outline of the 1.0 GHz grade: four banks in a row over the top's strip
[[goal]]
figure = "die_area_um2"
max = 143500
