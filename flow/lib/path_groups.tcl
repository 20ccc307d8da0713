# Worst setup paths of a saved stage by group of the design

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

set source_stage $::env(FLOW_SOURCE)
set ::env(SIGNOFF_MODE) func
load_report_stage $source_stage slow
if {$source_stage in {route eco recover}} {
  read_spef -corner slow $out_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}

# A path joins the first group whose start and end patterns both match its
# startpoint and endpoint. Reset and clock-crossing paths are left out.
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set groups [dict create]
foreach {name start_pattern end_pattern} $flow(path_groups) {
  dict set groups $name [list {} 0 0]
}
set threshold $flow(path_group_threshold)
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[regexp {^rst_} $start] || [get_property $path startpoint_clock] ne [get_property $path endpoint_clock]} {
    continue
  }
  set slack [expr {[get_property $path slack]}]
  foreach {name start_pattern end_pattern} $flow(path_groups) {
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      lassign [dict get $groups $name] worst count under
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end [expr {[get_property $path arrival]}]]
      }
      incr count
      if {$slack < $threshold} {
        incr under
      }
      dict set groups $name [list $worst $count $under]
      break
    }
  }
}

set report [open $out_dir/$source_stage.groups.rpt w]
foreach {name start_pattern end_pattern} $flow(path_groups) {
  lassign [dict get $groups $name] worst count under
  if {$worst eq ""} {
    set line [format "groups %s %s: no path" $source_stage $name]
  } else {
    lassign $worst slack start end arrival
    set line [format "groups %s %s: worst %.1f ps (arrival %.1f ps, %s to %s), %d of %d endpoints under %.0f ps" \
      $source_stage $name $slack $arrival $start $end $under $count $threshold]
  }
  puts $line
  puts $report $line
}
close $report
