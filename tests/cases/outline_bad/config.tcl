# Cluster outline of release 1.0 (commit 1427d0f), read over the cluster's
# settings: 926 rows, a core as wide as the banks, channels and margins, and
# ingest pins on M4 alone

set flow(rows) 926
set flow(pin_layer_horizontal) M4

proc core_sites {} {
  global flow
  set width [expr {4 * [bank_width] + 3 * $flow(bank_channel) + 2 * $flow(bank_margin)}]
  return [expr {int(ceil($width / 0.054))}]
}
