# Recovery that may spend 300 ps past a margin of 200 ps, which keeps the
# bank's goal at its ECO figure (+76.5 ps). Threshold swaps on extracted
# wires cannot restore the smaller sizes, so the stage must fail on setup.
set flow(recover_setup_margin) 200
set flow(recover_guard) -300.0
