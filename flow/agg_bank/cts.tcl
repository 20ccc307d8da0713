# Bank clock tree
#
# Tree cells are SLVT. Each level of RVT buffers took 45 to 65 ps at the slow
# corner, and the tree reached 314 ps against the bank's 230 ps share. The
# SLVT tree reaches about 225 ps with the same levels, for a few hundred cells.
set cts_options {
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  -root_buf BUFx24_ASAP7_75t_SL
  -sink_clustering_size 30
}
flow_hook clock_tree
clock_tree_synthesis {*}$cts_options

# SRAM lead
#
# The SRAM clock pins leave the balanced tree for taps of their own, so that
# the SRAMs see the clock about 30 ps before the flops that write them. With
# balanced SRAM clocks the routed bank met hold by only 5.4 ps, at the SRAM
# write data.
source $flow_root/flow/lib/clock_lead.tcl
estimate_parasitics -placement
lead_clock_pins clk_core [macro_clock_pins $flow(macro_masters)] $flow(sram_clock_lead) \
  $flow(clock_lead_reach) $flow(sram_clock_buffers) $clock_slew_aim $flow(clock_leaf_tolerance)
