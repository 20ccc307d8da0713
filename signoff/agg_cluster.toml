# Cluster top: implementation settings for sign-off
include = "signoff/agg_cluster.limits.toml"
design = "design.json"
patience = 6

# A frozen copy of a layout can be judged with -D layout=FOLDER while the flow
# goes on in build/agg_cluster
[vars]
layout = "build/agg_cluster"
bank = "build/agg_bank"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_cluster.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/agg_cluster.sdc"]

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "agg_bank"
lef = "$bank/agg_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/agg_bank_slow.lib", typical = "$bank/agg_bank_typical.lib", fast = "$bank/agg_bank_fast.lib" }

# SRAM power for the drop analysis, from the specification's estimates
[power]
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_32x46 = 0.5, fakeregfile_64x64 = 0.8 }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized by a two-stage reset synchronizer in its own domain"

# Clock and reset pins
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# Scan pins are static outside scan mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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
