# A self-contained SDC of one mode for the chip team
#
# The level's SDC measures its port budgets from the register nearest the mean
# clock arrival, through a helper that the sign-off tool provides. Here it is
# read on the final layout with its extracted wires, one corner loaded, in the
# mode that sign-off gives it, and written out again. Every budget then stands
# as a delay against a named reference pin, and nothing is sourced.

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
set target $::env(HANDOFF_OUT)

load_stage $out_dir/$::env(FLOW_SOURCE).odb {slow}
read_spef -corner slow $out_dir/$::env(FLOW_SOURCE).spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $target
