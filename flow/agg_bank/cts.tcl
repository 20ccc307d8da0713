# Bank clock tree
#
# The SRAM clock pins are plain sinks of a balanced tree. Moving each of them
# one buffer up the tree, to clock the SRAMs about 30 ps ahead of their flops,
# left the SRAMs of the upper slot 30 to 64 ps behind their launching flops,
# because their clock pins sit at the top of the columns, and took 1,680 hold
# buffers against 947 for the balanced tree.
set cts_options {
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  -root_buf BUFx12f_ASAP7_75t_R
  -sink_clustering_size 20
}
flow_hook clock_tree
clock_tree_synthesis {*}$cts_options
