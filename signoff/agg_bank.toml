# Bank partition: implementation settings for sign-off
include = "signoff/agg_bank.limits.toml"
design = "designs/agg_bank.json"
patience = 4

[files]
synth = "build/agg_bank/synth.v"
def = "build/agg_bank/final.def"
gds = "build/agg_bank/final.gds"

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
