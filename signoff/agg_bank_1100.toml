# Bank partition, 1.1 GHz grade: implementation settings for sign-off
include = ["signoff/agg_bank_1100.limits.toml", "signoff/parts/agg_bank.toml", "signoff/parts/agg_bank_1100.toml"]
design = "designs/agg_bank_1100.json"
patience = 4

# A frozen copy of a layout can be judged with -D layout=FOLDER while the flow
# goes on in build/grade_1100/agg_bank
[vars]
layout = "build/grade_1100/agg_bank"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
