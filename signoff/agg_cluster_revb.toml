# Cluster top, revision B, 1.0 GHz grade: the metal-only ECO of the routed
# revision A top, with the revision B bank
include = ["signoff/agg_cluster.limits.toml", "signoff/parts/agg_cluster.toml", "signoff/parts/agg_cluster_1000.toml",
  "signoff/parts/revision_b.toml"]
design = "build/revision_b/design.json"
patience = 6

[vars]
layout = "build/revision_b/agg_cluster"
bank = "build/revision_b/agg_bank"
revision_a = "build/agg_cluster"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The bank, hardened, with the power of its own sign-off run
[[macro]]
name = "agg_bank"
lef = "$bank/agg_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/agg_bank_slow.lib", typical = "$bank/agg_bank_typical.lib", fast = "$bank/agg_bank_fast.lib" }
report = "build/signoff/agg_bank_revb/report.json"

# Register write data
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]",
  "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
  "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]"
]
reason = "CONTROL uses only bit 0 of the write data, and LATE_CLEAR clears the late flag on any write"
