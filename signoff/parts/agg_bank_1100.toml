# Bank partition, 1.1 GHz grade: modes, port budgets and SRAM power of both
# revisions. The constraints take the grade's period from CLK_CORE_PERIOD.

[[mode]]
name = "func"
sdc = ["constraints/agg_bank.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

[[mode]]
name = "scan"
sdc = ["constraints/agg_bank.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

# Port budgets of the bank: 40% of the period outside (365 ps), the rest
# inside, against the top's registers in the strip under the bank
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "par_*"
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.365]
load_ff = 10

# SRAM power for the drop analysis: the specification's estimates at 1.0 GHz
# scaled with the clock (estimates)
[power]
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.3, fakeregfile_32x46 = 0.55 }
