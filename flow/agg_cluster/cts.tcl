# Cluster clock trees
#
# clk_core enters at the southwest corner and reaches the top's flops, the
# egress SRAMs and the clock pin at the middle of each bank's south edge. The
# bank views carry the tree inside each bank, so the trunk is balanced against
# the bank's own insertion. The trunk's upper levels take the tree builder's
# double-width, double-spacing rule.
set cts_options {
  -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  -root_buf BUFx24_ASAP7_75t_R
  -sink_clustering_size 30
  -apply_ndr half
}
flow_hook clock_tree
clock_tree_synthesis {*}$cts_options
