# laypnr: its tree builder balances the tree against the data paths unless
# told -no_timing. Built so, the tree replaces the one built first; the flow
# keeps whichever reaches the bank clock pins earlier (tools notes, Clock tree
# without the data paths).
clock_tree_synthesis {*}$cts_options -no_timing
