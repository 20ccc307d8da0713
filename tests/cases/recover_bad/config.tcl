# Recovery that may spend 60 ps past the bank's margin. The threshold swaps
# that the stage takes back on extracted wires cannot restore the smaller
# sizes, so the stage must fail on setup.
set flow(recover_guard) -60.0
