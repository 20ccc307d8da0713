# Recovery that may spend 300 ps past a margin of 200 ps, with the thresholds
# not taken back after routing, so the stage must fail on setup
set flow(recover_setup_margin) 200
set flow(recover_guard) -300.0
set flow(recover_restore) 0
