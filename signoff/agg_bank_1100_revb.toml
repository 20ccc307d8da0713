# Bank partition, revision B, 1.1 GHz grade: the metal-only ECO of the routed
# revision A bank of the grade
include = ["signoff/agg_bank_1100.limits.toml", "signoff/parts/agg_bank.toml", "signoff/parts/agg_bank_1100.toml",
  "signoff/parts/revision_b.toml"]
design = "build/grade_1100/revision_b/agg_bank.json"
patience = 4

[vars]
layout = "build/grade_1100/revision_b/agg_bank"
revision_a = "build/grade_1100/agg_bank"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
