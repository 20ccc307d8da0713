# Cluster top, 1.0 GHz grade: modes, port budgets in scan mode and SRAM power
# of both revisions

[[mode]]
name = "func"
sdc = ["constraints/agg_cluster.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/agg_cluster.sdc"]

# The functional budgets hold in scan mode too
[[timing.port]]
name = "s_axis_*"
modes = ["scan"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wm_*"
modes = ["scan"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["scan"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SRAM power for the drop analysis, from the specification's estimates
[power]
workload = "test=workload"
# The banks bring the power of their own sign-off run, their SRAMs included.
macro_mw = { fakeregfile_64x64 = 0.8 }
