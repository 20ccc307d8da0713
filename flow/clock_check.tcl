# Clock trees of the flat cluster, one corner: clk_core insertion and skew
# over every sink, clk_reg's for the record, the egress SRAMs' lead and the
# slew at every pin of both trees
#
# Judged: clk_core insertion and skew, and at the typical corner the slew at
# the sinks of both clocks (register, clock gate and macro clock pins, top and
# banks) against 60 ps, the clock pin limit of sign-off's own clock check.
# Reported: clk_reg insertion and skew, the egress SRAM lead, and at every
# corner the slew at every tree pin, with the worst pin and the count over
# 60 ps for the top's tree and the banks', sinks apart.
#
# Tree pins short of a sink are reported only: the constraints set no
# transition limit on clock paths, and buffer inputs on the frozen bank's
# clknet_1_0__f_clk_core (one BUFx16f to 8 loads) read 65.7 ps at typical.
# Slow sinks are reported only: the bank's spare flop clock pins read 68 ps
# there, and the top's egress SRAM clock pins 182 ps on the cluster with the
# SRAM column.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_slew $::env(CLOCK_MAX_SLEW)
set judge_slew $::env(CLOCK_JUDGE_SLEW)
set bank_dir $::env(CLOCK_BANK_DIR)
set cluster_dir $::env(CLOCK_CLUSTER_DIR)
set report_file $::env(CLOCK_REPORT)
set_thread_count $::env(FLOW_THREADS)

set corner_tags {slow SS typical TT fast FF}
set macros {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64}
source $flow_root/flow/agg_cluster/config.tcl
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
read_spef $cluster_dir/$::env(CLOCK_STAGE).spef
foreach bank $banks {
  read_spef -path $bank $bank_dir/$::env(CLOCK_STAGE).spef
}

# Sinks: register and macro clock pins. Clock gates pass the clock on and are
# not sinks.
proc sink_group {pin} {
  set name [get_full_name $pin]
  set part top
  if {[regexp {^(u_bank\d)/} $name -> bank]} {
    set part bank
  }
  if {[string match fake* [pin_cell $pin]]} {
    return "$part sram"
  }
  return "$part flop"
}

proc pin_cell {pin} {
  return [get_property [get_property [get_property $pin instance] liberty_cell] name]
}

# Arrivals of a clock's sinks by group, and the sinks that have none
proc sink_arrivals {clock} {
  set arrivals {}
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [pin_cell $pin]]} {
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
  return [list $arrivals $missing]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set faults {}
set channel [open $report_file w]

# clk_core, judged
lassign [sink_arrivals clk_core] arrivals missing

# Trunk: the clock pins of the banks, reported but not sinks
foreach bank $banks {
  dict lappend arrivals {bank pin} [get_property [get_pins $bank/clk_core] arrival_max_rise]
}

puts $channel [format "%-10s %6s %10s %10s %10s %10s" group sinks earliest mean latest spread]
foreach group {{bank pin} {bank flop} {bank sram} {top flop} {top sram} all} {
  if {![dict exists $arrivals $group]} {
    lappend faults "no $group sinks"
    continue
  }
  set times [dict get $arrivals $group]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  puts $channel [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" \
    [string map {{ } _} $group] [llength $times] $earliest [mean $times] $latest [expr {$latest - $earliest}]]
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
  lappend faults "[llength $missing] clk_core sinks without a clock, such as [join [lrange $missing 0 4] {, }]"
}

# clk_reg, reported
lassign [sink_arrivals clk_reg] register_arrivals register_missing
if {![dict exists $register_arrivals all]} {
  lappend faults "no clk_reg sinks"
} else {
  set times [dict get $register_arrivals all]
  set latest [tcl::mathfunc::max {*}$times]
  puts $channel [format "clk_reg %s: insertion %.1f ps, skew %.1f ps over %d sinks (reported)" \
    $corner $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}] [llength $times]]
}
if {[llength $register_missing] > 0} {
  lappend faults "[llength $register_missing] clk_reg sinks without a clock, such as [join [lrange $register_missing 0 4] {, }]"
}

# Lead of the egress SRAMs over the top's flops, reported
set egress [get_cells -hierarchical -quiet -filter "ref_name == $flow(egress_master)"]
if {[llength $egress] == 0 || ![dict exists $arrivals {top flop}]} {
  lappend faults "no $flow(egress_master) or no top flops for the SRAM lead"
} else {
  set top_mean [mean [dict get $arrivals {top flop}]]
  foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $egress] {
    set leads {}
    foreach pin [get_pins -of_objects $sram -filter "is_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      lappend leads [format "%s %.1f ps (arrival %.1f ps)" [get_property $pin lib_pin_name] \
        [expr {$top_mean - $arrival}] $arrival]
    }
    if {[llength $leads] == 0} {
      lappend faults "[get_full_name $sram] has no clock pin"
      continue
    }
    puts $channel [format "sram lead %s %s: %s, top flops' mean %.1f ps" \
      $corner [get_full_name $sram] [join $leads {, }] $top_mean]
  }
}

# Slew at every pin that carries a clock, by clock, by part (the top's own
# tree, the banks') and for the sinks among them. The timer's registers leave
# out clock gates and the macros' second clock pin (wclk), so these are
# added by cell.
set sink_pins {}
foreach clock {clk_core clk_reg} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sink_pins [get_full_name $pin] 1
  }
}
set slews {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [get_property $pin is_hierarchical]} {
    continue
  }
  set name [get_full_name $pin]
  set part [expr {[regexp {^u_bank\d/} $name] ? "bank" : "top"}]
  set item [list $name [get_property $pin slew_max]]
  set cell [pin_cell $pin]
  set sink [expr {[dict exists $sink_pins $name]
    || ([string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK")
    || ([string match fake* $cell] && [get_property $pin direction] eq "input")}]
  foreach clock $clocks {
    set clock [get_property $clock name]
    dict lappend slews "$clock $part tree" $item
    if {$sink} {
      dict lappend slews "$clock $part sinks" $item
    }
  }
}

set judged [expr {$judge_slew ? "judged" : "reported"}]
foreach clock {clk_core clk_reg} {
  if {![dict exists $slews "$clock top tree"] && ![dict exists $slews "$clock bank tree"]} {
    lappend faults "no $clock tree pins"
    continue
  }
  foreach part {top bank} {
    foreach kind {tree sinks} {
      set key "$clock $part $kind"
      if {![dict exists $slews $key]} {
        puts $channel "$clock $corner $part $kind: none"
        continue
      }
      set pins [lsort -real -decreasing -index 1 [dict get $slews $key]]
      set over {}
      foreach item $pins {
        if {[lindex $item 1] > $max_slew} {
          lappend over $item
        }
      }
      lassign [lindex $pins 0] worst_pin worst_slew
      set state [expr {$kind eq "sinks" ? $judged : "reported"}]
      puts $channel [format "%s %s %s %s: slew worst %.1f ps at %s, %d of %d pins over %s ps (%s)" \
        $clock $corner $part $kind $worst_slew $worst_pin [llength $over] [llength $pins] $max_slew $state]
      foreach item [lrange $over 0 99] {
        puts $channel [format "  %s %.1f ps" {*}$item]
      }
      if {$judge_slew && $kind eq "sinks" && [llength $over] > 0} {
        lappend faults [format "%s slew %.1f ps at %s, %d %s sink pins over %s ps" \
          $clock $worst_slew $worst_pin [llength $over] $part $max_slew]
      }
    }
  }
}

# Verdict
foreach fault $faults {
  puts $channel "clock check: $fault"
}
puts $channel "clock check $corner: [expr {[llength $faults] > 0 ? {FAIL} : {PASS}}]"
close $channel

set channel [open $report_file]
puts [read $channel]
close $channel
if {[llength $faults] > 0} {
  exit 1
}
