# Bank partition, revision B: the metal-only ECO of the routed revision A bank
include = "signoff/agg_bank.limits.toml"
design = "build/revision_b/agg_bank.json"
patience = 4

[vars]
layout = "build/revision_b/agg_bank"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Metal-only change: every cell of the routed revision A bank stays where it was
[frozen]
start = "build/agg_bank/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
