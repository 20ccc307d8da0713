# Clock tree, then setup and hold repair against the built tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

set corners {slow fast}
load_stage $out_dir/place.odb $corners
read_constraints $::env(FLOW_SDC)
read_parasitics_model
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average, which is almost three times as resistive.
set_wire_rc -clock -layer M5

# Tree
source $flow_root/flow/$level/cts.tcl
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts $corners

# Repair. Hold buffers can drive long wires, so slew and load are repaired
# after them.
repair_timing -setup
repair_timing -hold -hold_margin $flow(hold_margin)
repair_design
detailed_placement
estimate_parasitics -placement

report_timing_summary cts $corners
set faults [concat [check_constraints] [check_legal]]
save_stage cts
finish_stage cts $faults
