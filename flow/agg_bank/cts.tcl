# Bank clock tree
#
# The SRAM clock pins are plain sinks of a balanced tree. Moving each of them
# one buffer up the tree, to clock the SRAMs about 30 ps ahead of their flops,
# left the SRAMs of the upper slot 13 to 64 ps behind their launching flops,
# because their clock pins sit at the top of the columns, and took 1,680 hold
# buffers against 947 for the balanced tree.
#
# Tree cells are SLVT. Each level of RVT buffers took 45 to 65 ps at the slow
# corner, and the tree reached 314 ps against the bank's 230 ps share. The
# SLVT tree reaches about 225 ps with the same levels, for a few hundred cells.
set cts_options {
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  -root_buf BUFx24_ASAP7_75t_SL
  -sink_clustering_size 30
}
flow_hook clock_tree
clock_tree_synthesis {*}$cts_options
