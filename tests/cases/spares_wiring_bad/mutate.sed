# spare_3_0 clocked straight from the clock port, ahead of the tree
s/ ( spare_3_0 CLK )//
/^ *- clk_core ( PIN clk_core )/s/( PIN clk_core )/& ( spare_3_0 CLK )/
# spare_5_0, the set's flop, with its scan input on the set's tied-low net
s/ ( spare_5_0 SI )//
/^ *- spare_5_low ( spare_5_tie L )/s/( spare_5_tie L )/& ( spare_5_0 SI )/
