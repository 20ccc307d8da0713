# Timing of a saved stage in one sign-off mode

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

set source_stage $::env(FLOW_SOURCE)
set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
set corners {slow fast}
load_report_stage $source_stage $corners
if {$source_stage eq "route"} {
  read_extraction $source_stage.$::env(FLOW_MODE) $corners
} else {
  estimate_parasitics -placement
}
report_timing_summary $source_stage.$::env(FLOW_MODE) $corners
