# Revision B rewire stage: the mapped patch on revision A's routed database,
# incremental routing of the touched nets, and the checks that nothing but
# metal changed

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/lib/checks.tcl

set corners {slow fast}
load_routed_stage $eco_rev_a/recover.odb $corners

set block [ord::get_db_block]

# Instances and net pins of revision A
proc instance_list {} {
  set list {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $list]
}
set instances_before [instance_list]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [iterm_name $iterm]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Patch
global_route -start_incremental
source $out_dir/patch.tcl

# Nothing but connections may differ from revision A
set instances_after [instance_list]
set differences 0
foreach before $instances_before after $instances_after {
  if {$before ne $after} {
    puts "eco: instance differs: revision A {$before}, revision B {$after}"
    incr differences
  }
}
if {$differences > 0} {
  error "eco: $differences instances added, removed, moved or resized"
}
puts "eco: [llength $instances_after] instances, names, masters, locations and orientations as in revision A"

# Touched nets lose their wires, so the router lays them anew
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
puts "eco: [llength $touched] touched nets"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/eco.congestion.rpt

lassign [split $flow(signal_layers) -] bottom top
detailed_route -output_drc $out_dir/eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
global_connect

# Every signal net routed: no net with pins on two or more instances left
# without wires
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "eco: [llength $open] nets without wires, such as [join [lrange $open 0 4] {, }]"
}

save_stage eco
file copy -force $out_dir/eco.def $out_dir/final.def
file copy -force $out_dir/eco.v $out_dir/final.v

# Timing on extracted wires
read_extraction eco $corners
report_timing_summary eco $corners

# Slew and capacitance limits, with scan_mode freed as sign-off checks them
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators > $out_dir/eco.electrical.rpt
set_case_analysis 0 [get_ports scan_mode]

# Changed paths
source $out_dir/endpoints.tcl
set out [open $out_dir/eco.changed.rpt w]
puts $out [format "%-8s %10s %10s" endpoints "setup ps" "hold ps"]
foreach {group setup hold} [group_slacks $endpoint_groups] {
  puts $out [format "%-8s %10s %10s" $group [slack_text $setup] [slack_text $hold]]
}
close $out
