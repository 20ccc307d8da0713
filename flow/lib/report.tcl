# Timing of a saved stage in one sign-off mode

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

set source_stage $::env(FLOW_SOURCE)
set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
set corners {slow fast}
load_stage $out_dir/$source_stage.odb $corners
if {$source_stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
read_parasitics_model
if {$source_stage ne "place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {$source_stage eq "route"} {
  read_extraction $source_stage.$::env(FLOW_MODE) $corners
} else {
  estimate_parasitics -placement
}
report_timing_summary $source_stage.$::env(FLOW_MODE) $corners
