# Clock tree, then setup and hold repair against the built tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

set corners {slow fast}
load_stage $out_dir/place.odb $corners
read_constraints $::env(FLOW_SDC)
read_parasitics_model
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average, which is almost three times as resistive.
set_wire_rc -clock -layer M5

# Tree. The tree builder aims at the constraints' clock slew limit, and the
# edits after it at a share of that limit, since routed wires differ from
# their estimates.
source $flow_root/flow/lib/clock_lead.tcl
set clock_slew [clock_slew_limit $::env(FLOW_SDC)]
set clock_slew_aim [expr {$flow(clock_slew_aim) * $clock_slew}]
puts [format "cts: clock slew limit %s ps, aim %.1f ps" $clock_slew $clock_slew_aim]
source $flow_root/flow/$level/cts.tcl

# Spare flops on shared leaves
#
# The tree builder gives a spare flop that stands far from the design's flops
# (in the channels between the bank's SRAMs) a leaf buffer of its own. Such a
# flop moves onto a leaf net of the free-running clock that also clocks
# design flops, and the buffers left without a load go. The leaves nearest to
# the flop by the box of their pins are tried in turn, and the first that
# stays under the slew aim with it is taken. The nearest leaf by its driver
# alone put 56 spare flop clock pins of the bank at up to 68.2 ps at the slow
# corner. Where no leaf tried stays under the aim, the one of least slew
# takes a larger driver.
proc design_flop_loads {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]
        && ([string match SDF* $master] || [string match DFF* $master])} {
      return 1
    }
  }
  return 0
}

# The driver of a leaf net takes the smallest larger size that brings the
# net under the slew aim, or the largest. Returns the net's slew.
proc upsize_leaf {net slew_aim} {
  set driver [[$net getFirstOutput] getInst]
  set area [master_area [[$driver getMaster] getName]]
  foreach size $::flow(clock_leaf_sizes) {
    if {[master_area $size] <= $area} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set slew [net_slew $net]
    if {$slew <= $slew_aim} {
      break
    }
  }
  return [net_slew $net]
}

proc share_spare_leaves {slew_aim tries} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [design_flop_loads $net]} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      lappend leaves [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend spare_flops $inst
    }
  }
  set moved 0
  foreach inst $spare_flops {
    set clock [$inst findITerm CLK]
    set old_net [$clock getNet]
    if {$old_net eq "NULL" || [design_flop_loads $old_net]} {
      continue
    }
    lassign [$inst getLocation] x y
    set source [clock_source $old_net]
    set nearby {}
    foreach leaf $leaves {
      lassign $leaf net left bottom right top
      if {[clock_source $net] ne $source} {
        continue
      }
      set distance [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
      lappend nearby [list $net $distance]
    }
    if {[llength $nearby] == 0} {
      error "cts: no leaf of [lindex $source 0] clocks design flops, for [$inst getName]"
    }

    # Nearest leaves first, the one of least slew if none meets the aim
    set best {}
    foreach leaf [lrange [lsort -real -index 1 $nearby] 0 [expr {$tries - 1}]] {
      set net [lindex $leaf 0]
      $clock disconnect
      $clock connect $net
      estimate_parasitics -placement
      set slew [net_slew $net]
      if {$best eq "" || $slew < [lindex $best 1]} {
        set best [list $net $slew]
      }
      if {$slew <= $slew_aim} {
        break
      }
    }
    lassign $best net slew
    $clock disconnect
    $clock connect $net
    if {$slew > $slew_aim} {
      set slew [upsize_leaf $net $slew_aim]
      set driver [[$net getFirstOutput] getInst]
      puts [format "cts: %s on %s, whose driver takes %s for %.1f ps" \
        [$inst getName] [$net getName] [[$driver getMaster] getName] $slew]
    }
    incr moved
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [$old_net getFirstOutput]
      odb::dbNet_destroy $old_net
      set old_net NULL
      if {$driver ne "NULL"} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set old_net [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
        odb::dbInst_destroy $buffer
      }
    }
  }
  puts "cts: $moved spare flops moved onto shared leaves"
}

# Clock pins over the slew limit on estimated wires, reported for the record
proc report_clock_slew {name limit} {
  set over {}
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  set over [lsort -real -decreasing -index 1 $over]
  set line [format "%s: %d of %d clock input pins over %s ps" $name [llength $over] $count $limit]
  if {[llength $over] > 0} {
    append line [format ", worst %.1f ps at %s" [lindex $over 0 1] [lindex $over 0 0]]
  }
  puts $line
}

share_spare_leaves [expr {$flow(spare_leaf_slew_aim) * $clock_slew}] $flow(spare_leaf_tries)
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts $corners

# Repair. Hold buffers can drive long wires, so slew and load are repaired
# after them.
repair_timing -setup
repair_hold $flow(hold_margin)
repair_design
detailed_placement
estimate_parasitics -placement

# Tree nets near the slew limit: twice the spacing
set spaced_aim [expr {$flow(clock_spaced_aim) * $clock_slew}]
set spaced {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"
      && [net_slew $net] > $spaced_aim} {
    lappend spaced $net
  }
}
if {[llength $spaced] > 0} {
  create_ndr -name clock_spaced {*}$flow(clock_spaced_rule)
  foreach net $spaced {
    assign_ndr -ndr clock_spaced -net [$net getName]
    puts [format "cts: %s at %.1f ps on estimated wires, over %.1f ps, routed at twice the spacing" \
      [$net getName] [net_slew $net] $spaced_aim]
  }
}

report_timing_summary cts $corners
report_clock_slew cts $clock_slew
set faults [concat [check_constraints] [check_legal]]
save_stage cts
finish_stage cts $faults
