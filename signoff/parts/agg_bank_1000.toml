# Bank partition, 1.0 GHz grade: modes, port budgets and SRAM power of both
# revisions

[[mode]]
name = "func"
sdc = ["constraints/agg_bank.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/agg_bank.sdc"]

# Port budgets of the bank: 40% of the period outside (400 ps), the rest
# inside, against the top's registers in the strip under the bank
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "par_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.4]
load_ff = 10

# SRAM power for the drop analysis, from the specification's estimates
[power]
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_32x46 = 0.5 }
