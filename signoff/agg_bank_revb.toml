# Bank partition, revision B, 1.0 GHz grade: the metal-only ECO of the routed
# revision A bank
include = ["signoff/agg_bank.limits.toml", "signoff/parts/agg_bank.toml", "signoff/parts/agg_bank_1000.toml",
  "signoff/parts/revision_b.toml"]
design = "build/revision_b/agg_bank.json"
patience = 4

[vars]
layout = "build/revision_b/agg_bank"
revision_a = "build/agg_bank"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
