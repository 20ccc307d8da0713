# Bank clock tree
#
# The SRAM clock pins are plain sinks of a balanced tree. Moving each of them
# one buffer up the tree, to clock the SRAMs about 30 ps ahead of their flops,
# left the SRAMs of the upper slot 13 to 64 ps behind their launching flops,
# because their clock pins sit at the top of the columns, and took 1,680 hold
# buffers against 947 for the balanced tree.
#
# The 18 clock gates need two levels of their own (the gate and the buffers of
# its 200 or so flops), and the tree waits for them everywhere, which sets the
# insertion. Large buffers and clusters of 30 sinks keep the levels short: 309
# ps at the slow corner, against 332 ps with BUFx4 to BUFx12f and 20 sinks.
set cts_options {
  -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  -root_buf BUFx24_ASAP7_75t_R
  -sink_clustering_size 30
}
flow_hook clock_tree
clock_tree_synthesis {*}$cts_options
