# clk_core insertion and skew over every sink of the flat cluster, one corner

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set bank_dir $::env(CLOCK_BANK_DIR)
set cluster_dir $::env(CLOCK_CLUSTER_DIR)
set report_file $::env(CLOCK_REPORT)
set_thread_count $::env(FLOW_THREADS)

set corner_tags {slow SS typical TT fast FF}
set macros {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Cells, macros and both routed netlists. The bank is read as a module, not
# as its timing view, so that every flop inside it is a sink of its own.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
set tag [dict get $corner_tags $corner]
foreach file [lsort [glob $::env(FLOW_LIBS)/asap7sc7p5t_*_${tag}_nldm_*.lib]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $bank_dir/final.v
read_verilog $cluster_dir/final.v
link_design -hier agg_cluster

# Constraints in func mode, with the tree propagated
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $flow_root/constraints/agg_cluster.sdc
set_propagated_clock [all_clocks]

# Extracted wires of the top and of each bank
read_spef $cluster_dir/eco.spef
foreach bank $banks {
  read_spef -path $bank $bank_dir/eco.spef
}

# Sinks: register and macro clock pins. Clock gates pass the clock on and are
# not sinks.
proc sink_group {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
  set part top
  if {[regexp {^(u_bank\d)/} $name -> bank]} {
    set part bank
  }
  if {[string match fake* $cell]} {
    return "$part sram"
  }
  return "$part flop"
}

set arrivals {}
set missing {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
  if {[string match ICG* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq "-INF"} {
    lappend missing [get_full_name $pin]
    continue
  }
  dict lappend arrivals [sink_group $pin] $arrival
  dict lappend arrivals all $arrival
}

# Trunk: the clock pins of the banks, reported but not sinks
foreach bank $banks {
  dict lappend arrivals {bank pin} [get_property [get_pins $bank/clk_core] arrival_max_rise]
}

# Report and verdict
set faults {}
set channel [open $report_file w]
puts $channel [format "%-10s %6s %10s %10s %10s %10s" group sinks earliest mean latest spread]
foreach group {{bank pin} {bank flop} {bank sram} {top flop} {top sram} all} {
  if {![dict exists $arrivals $group]} {
    lappend faults "no $group sinks"
    continue
  }
  set times [dict get $arrivals $group]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $channel [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" \
    [string map {{ } _} $group] [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
}
if {[dict exists $arrivals all]} {
  set times [dict get $arrivals all]
  set insertion [tcl::mathfunc::max {*}$times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
  puts $channel [format "clk_core %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $corner $insertion $max_insertion $skew $max_skew]
  if {$insertion > $max_insertion} {
    lappend faults [format "insertion %.1f ps over %s ps" $insertion $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend faults [format "skew %.1f ps over %s ps" $skew $max_skew]
  }
}
if {[llength $missing] > 0} {
  lappend faults "[llength $missing] sinks without a clock, such as [join [lrange $missing 0 4] {, }]"
}
foreach fault $faults {
  puts $channel "clock check: $fault"
}
close $channel

set channel [open $report_file]
puts [read $channel]
close $channel
if {[llength $faults] > 0} {
  exit 1
}
