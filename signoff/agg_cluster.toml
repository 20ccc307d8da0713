# Cluster top: implementation settings for sign-off
include = "signoff/agg_cluster.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/agg_cluster/synth.v"
def = "build/agg_cluster/final.def"
gds = "build/agg_cluster/final.gds"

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
lef = "build/agg_bank/agg_bank.lef"
gds = "build/agg_bank/final.gds"
lib = { slow = "build/agg_bank/agg_bank_slow.lib", typical = "build/agg_bank/agg_bank_typical.lib", fast = "build/agg_bank/agg_bank_fast.lib" }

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
