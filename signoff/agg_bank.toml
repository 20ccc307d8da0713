# Bank partition, 1.0 GHz grade: implementation settings for sign-off
include = ["signoff/agg_bank.limits.toml", "signoff/parts/agg_bank.toml", "signoff/parts/agg_bank_1000.toml"]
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

# Power at the workload (typical corner) of release 1.2's layout. Release 1.1
# read 66.555 mW.
[[goal]]
figure = "power_mw"
max = 66.50
