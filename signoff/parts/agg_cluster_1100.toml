# Cluster top, 1.1 GHz grade: modes, port budgets in scan mode and SRAM power
# of both revisions. The constraints take the grade's period from
# CLK_CORE_PERIOD.

[[mode]]
name = "func"
sdc = ["constraints/agg_cluster.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

[[mode]]
name = "scan"
sdc = ["constraints/agg_cluster.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

# The functional budgets hold in scan mode too
[[timing.port]]
name = "s_axis_*"
modes = ["scan"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wm_*"
modes = ["scan"]
input_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["scan"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SRAM power for the drop analysis: the specification's estimate at 1.0 GHz
# scaled with the clock (an estimate)
[power]
workload = "test=workload"
# The banks bring the power of their own sign-off run, their SRAMs included.
macro_mw = { fakeregfile_64x64 = 0.88 }
