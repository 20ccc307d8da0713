# Clock trees of the flat cluster, one corner and mode: clk_core insertion
# and skew over every sink, clk_reg's for the record, the egress SRAMs' lead,
# the banks' lead on their merge heads, the slew at every tree pin and, at
# the typical corner in func mode, the tree's power
#
# Judged: clk_core insertion and skew, the slew at every pin of both trees
# against the constraints' clock slew limit (set_max_transition -clock_path),
# and at the typical corner the slew at the sinks of both clocks (register,
# clock gate and macro clock pins, top and banks) against 60 ps, the clock
# pin limit of sign-off's own clock check.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_slew $::env(CLOCK_MAX_SLEW)
set judge_slew $::env(CLOCK_JUDGE_SLEW)
set bank_dir $::env(CLOCK_BANK_DIR)
set cluster_dir $::env(CLOCK_CLUSTER_DIR)
set cluster_netlist [expr {[info exists ::env(CLOCK_CLUSTER_NETLIST)] ? $::env(CLOCK_CLUSTER_NETLIST) : "$cluster_dir/final.v"}]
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
read_verilog $cluster_netlist
link_design -hier agg_cluster

# Constraints of the mode, with the tree propagated. The clock slew limit is
# taken from the set_max_transition -clock_path lines as the SDC runs them.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set clock_limits {}
rename ::set_max_transition ::check_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list ::check_set_max_transition {*}$args]
}
read_sdc $flow_root/constraints/agg_cluster.sdc
rename ::set_max_transition {}
rename ::check_set_max_transition ::set_max_transition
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

# Merge head registers, by bank
proc head_bank {pin} {
  if {[regexp $::flow(bank_head_pattern) [get_full_name $pin] -> index]} {
    return $index
  }
  return ""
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
    set head [head_bank $pin]
    if {$head ne ""} {
      dict lappend arrivals "head $head" $arrival
    }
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

# Lead of each bank's flops on its merge heads, with the bank's mean flop
# insertion from its clock pin
if {[dict exists $arrivals {bank pin}] && [dict exists $arrivals {bank flop}]} {
  set insertion_inside [expr {[mean [dict get $arrivals {bank flop}]] - [mean [dict get $arrivals {bank pin}]]}]
  puts $channel [format "bank insertion %s: flops' mean %.1f ps after the bank pins' mean" $corner $insertion_inside]
}
foreach bank $banks {
  regexp {(\d+)$} $bank -> index
  set flops {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match $bank/* [get_full_name $pin]] && ![string match fake* [pin_cell $pin]]} {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  if {![dict exists $arrivals "head $index"] || [llength $flops] == 0} {
    lappend faults "no flops of $bank or no merge heads of it"
    continue
  }
  set head_mean [mean [dict get $arrivals "head $index"]]
  puts $channel [format "head lead %s %s: flops' mean %.1f ps, heads' mean %.1f ps over %d registers, lead %.1f ps" \
    $corner $bank [mean $flops] $head_mean [llength [dict get $arrivals "head $index"]] [expr {$head_mean - [mean $flops]}]]
}

if {[dict exists $arrivals all]} {
  set times [dict get $arrivals all]
  set insertion [tcl::mathfunc::max {*}$times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
  puts $channel [format "clk_core %s %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $corner $mode $insertion $max_insertion $skew $max_skew]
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

# Slew at every pin that carries a clock, by clock, part (the top's own tree,
# the banks') and class of pin. The timer's registers leave out clock gates
# and the macros' second clock pin (wclk), so these are added by cell.
proc pin_class {pin cell sink} {
  if {[string match fake* $cell]} {
    return sram
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  if {$sink} {
    return flop
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return buffer
  }
  if {[regexp {^(MUX|CKMUX)} $cell]} {
    return mux
  }
  return gate
}

set sink_pins {}
foreach clock {clk_core clk_reg} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sink_pins [get_full_name $pin] 1
  }
}
set slews {}
set tree_cells {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [get_property $pin is_hierarchical]} {
    continue
  }
  set name [get_full_name $pin]
  set part [expr {[regexp {^u_bank\d/} $name] ? "bank" : "top"}]
  set slew [get_property $pin slew_max]
  if {$slew eq "INF" || $slew eq "-INF"} {
    lappend faults "no slew at $name"
    continue
  }
  set item [list $name $slew]
  set cell [pin_cell $pin]
  set input [expr {[get_property $pin direction] eq "input"}]
  set sink [expr {[dict exists $sink_pins $name]
    || ([string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK")
    || ([string match fake* $cell] && $input)}]
  if {!$input && !$sink} {
    set instance [get_property $pin instance]
    dict set tree_cells [get_full_name $instance] $instance
  }
  set class [pin_class $pin $cell $sink]
  foreach clock $clocks {
    set clock [get_property $clock name]
    dict lappend slews "$clock $part tree" $item
    dict lappend slews "$clock $part $class" $item
    if {$sink} {
      dict lappend slews "$clock $part sinks" $item
    }
  }
}

# Every tree pin's slew, for the ratio between corners (CLOCK_SLEW_TABLE)
if {[info exists ::env(CLOCK_SLEW_TABLE)]} {
  set table [open $::env(CLOCK_SLEW_TABLE) w]
  foreach key [lsort [dict keys $slews "* tree"]] {
    foreach item [dict get $slews $key] {
      lassign $item name slew
      puts $table [format "%s %s %.2f %d" [lindex $key 0] $name $slew [dict exists $sink_pins $name]]
    }
  }
  close $table
}

# Pins over a limit, worst first
proc over_limit {pins limit} {
  set over {}
  foreach item $pins {
    if {[lindex $item 1] > $limit} {
      lappend over $item
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

if {[llength [lsort -unique $clock_limits]] != 1} {
  lappend faults "the constraints set [llength $clock_limits] clock slew limits ([join $clock_limits {, }]), not one"
  set tree_limit [expr {[llength $clock_limits] > 0 ? [tcl::mathfunc::min {*}$clock_limits] : 0}]
} else {
  set tree_limit [lindex $clock_limits 0]
}
puts $channel "clock slew limit $corner $mode: $tree_limit ps at every tree pin (constraints), $max_slew ps at the sinks at typical"

set sinks_judged [expr {$judge_slew ? "judged" : "reported"}]
foreach clock {clk_core clk_reg} {
  if {![dict exists $slews "$clock top tree"] && ![dict exists $slews "$clock bank tree"]} {
    lappend faults "no $clock tree pins"
    continue
  }
  foreach part {top bank} {
    foreach kind {tree buffer gate mux flop sram sinks} {
      set key "$clock $part $kind"
      if {![dict exists $slews $key]} {
        if {$kind eq "tree" || $kind eq "sinks"} {
          puts $channel "$clock $corner $part $kind: none"
        }
        continue
      }
      set pins [dict get $slews $key]
      lassign [lindex [lsort -real -decreasing -index 1 $pins] 0] worst_pin worst_slew
      if {$kind eq "sinks"} {
        set limit $max_slew
        set state $sinks_judged
      } else {
        set limit $tree_limit
        set state [expr {$kind eq "tree" ? "judged" : "reported"}]
      }
      set over [over_limit $pins $limit]
      puts $channel [format "%s %s %s %s: slew worst %.1f ps at %s, %d of %d pins over %s ps (%s)" \
        $clock $corner $part $kind $worst_slew $worst_pin [llength $over] [llength $pins] $limit $state]
      if {$state ne "judged"} {
        continue
      }
      foreach item [lrange $over 0 99] {
        puts $channel [format "  %s %.1f ps" {*}$item]
      }
      if {[llength $over] > 0} {
        lappend faults [format "%s slew %.1f ps at %s, %d %s %s pins over %s ps" \
          $clock $worst_slew $worst_pin [llength $over] $part $kind $limit]
      }
    }
  }
}

# Power of the tree's buffers and gates at typical, with the clocks' own
# activity
if {$corner eq "typical" && $mode eq "func"} {
  set power_file [file rootname [file rootname $report_file]].power.json
  report_power -instances [dict values $tree_cells] -format json > $power_file
  set power_channel [open $power_file]
  set power_text [read $power_channel]
  close $power_channel
  set sums {}
  foreach kind {internal switching leakage total} {
    set values [regexp -all -inline "\"$kind\": (\[-+0-9.eE\]+)" $power_text]
    set sum 0.0
    foreach {match value} $values {
      set sum [expr {$sum + $value}]
    }
    dict set sums $kind [expr {$sum * 1e3}]
    dict set counts $kind [expr {[llength $values] / 2}]
  }
  if {[dict get $counts total] != [dict size $tree_cells]} {
    lappend faults "tree power lists [dict get $counts total] of [dict size $tree_cells] tree cells"
  }
  puts $channel [format "tree power %s: %.3f mW over %d cells (internal %.3f, switching %.3f, leakage %.4f mW)" \
    $corner [dict get $sums total] [dict size $tree_cells] [dict get $sums internal] [dict get $sums switching] [dict get $sums leakage]]
}

# Verdict
foreach fault $faults {
  puts $channel "clock check: $fault"
}
puts $channel "clock check $corner $mode: [expr {[llength $faults] > 0 ? {FAIL} : {PASS}}]"
close $channel

set channel [open $report_file]
puts [read $channel]
close $channel
if {[llength $faults] > 0} {
  exit 1
}
