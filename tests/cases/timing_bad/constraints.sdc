# The cluster's constraints with 300 ps more uncertainty on clk_core, which no
# routed path can absorb in setup or hold
source constraints/agg_cluster.sdc
set_clock_uncertainty -setup 330 [get_clocks clk_core]
set_clock_uncertainty -hold 310 [get_clocks clk_core]
