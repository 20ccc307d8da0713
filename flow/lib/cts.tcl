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

# Tree
source $flow_root/flow/lib/clock_lead.tcl
source $flow_root/flow/$level/cts.tcl

# Spare flops on shared leaves
#
# The tree builder gives a spare flop that stands far from the design's flops
# (in the channels between the bank's SRAMs) a leaf buffer of its own. Such a
# flop moves onto the nearest leaf net of the free-running clock that also
# clocks design flops, and the buffers left without a load go.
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

proc share_spare_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [design_flop_loads $net]} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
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
    set best {}
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      if {[clock_source $net] ne $source} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of [lindex $source 0] clocks design flops, for [$inst getName]"
    }
    $clock disconnect
    $clock connect [lindex $best 0]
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

share_spare_leaves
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
repair_timing -hold -hold_margin $flow(hold_margin)
repair_design
detailed_placement
estimate_parasitics -placement

report_timing_summary cts $corners
set faults [concat [check_constraints] [check_legal]]
save_stage cts
finish_stage cts $faults
