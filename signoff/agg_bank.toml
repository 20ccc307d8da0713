# Bank partition: implementation settings for sign-off
include = "signoff/agg_bank.limits.toml"
design = "designs/agg_bank.json"
patience = 4

# A frozen copy of a layout can be judged with -D layout=FOLDER while the flow
# goes on in build/agg_bank
[vars]
layout = "build/agg_bank"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_bank.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/agg_bank.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# The bank is tested where it stands, in the cluster's bench, which also
# simulates the top's egress buffer
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# SRAM power for the drop analysis, from the specification's estimates
[power]
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_32x46 = 0.5 }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "outside reset pin, synchronized by the bank's own two-stage reset synchronizer"

# Port budgets of the bank: 400 ps outside, the rest inside, against the top's
# registers in the strip under the bank
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
driver = "BUFx2_ASAP7_75t_R"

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

# Power at the workload (typical corner) of release 1.2's layout. Release 1.1
# read 66.555 mW.
[[goal]]
figure = "power_mw"
max = 66.50
