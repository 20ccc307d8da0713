# Views of a placed block for the level above: LEF and one Liberty corner
#
# The timing model is written with one corner loaded, because with several the
# fast view takes the slow clock-to-output. The constraints are read without
# set_driving_cell, which the model would otherwise count into every arc. Views
# from a stage with a clock tree carry its insertion.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
set source_stage $::env(FLOW_SOURCE)
load_stage $out_dir/$source_stage.odb [list $corner]

set sdc_in [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out_dir/abstract.$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
if {$source_stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
read_parasitics_model
if {$source_stage ne "place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
