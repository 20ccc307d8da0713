# Hand-off SDC read back on the final layout
#
# HANDOFF_READ names the SDC to read: the level's own (through the sign-off
# helper, as the flow reads it) or the written hand-off file. Both sessions
# load the same database and slow-corner SPEF, so their slacks must agree.

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
set source_stage $::env(FLOW_SOURCE)

load_stage $out_dir/$source_stage.odb {slow}
read_spef -corner slow $out_dir/$source_stage.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {$::env(HANDOFF_READ) eq $::env(FLOW_SDC)} {
  read_constraints $::env(FLOW_SDC)
} else {
  read_sdc $::env(HANDOFF_READ)
}
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set endpoint [get_full_name [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]]
puts [format "readback %s %s %s: setup %.1f ps hold %.1f ps at %s" \
  $level $mode [file tail $::env(HANDOFF_READ)] $setup $hold $endpoint]
