# ECO on the routed database: slew, capacitance and timing repair on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

set corners {slow fast}
load_routed_stage $out_dir/route.odb $corners

# The flow holds scan_mode at 0, and the timer gives no slew to a net that
# the case analysis makes constant. Sign-off checks the limits on those nets
# too, so scan_mode is freed for slew and capacitance work.
proc report_electrical {name} {
  unset_case_analysis [get_ports scan_mode]
  report_check_types -max_slew -max_capacitance -violators > $::out_dir/$name.electrical.rpt
  set_case_analysis 0 [get_ports scan_mode]
}

# Extracted parasitics of the routed stage
foreach corner $corners {
  read_spef -corner $corner $out_dir/route.spef
}
report_timing_summary eco_before $corners
report_electrical eco_before

# Cells and net pins before the edits
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc signal_net_pins {} {
  set signal_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set signal_pins [$net getName] [net_pins $net]
  }
  return $signal_pins
}

set block [ord::get_db_block]
set masters [cell_masters]
set signal_pins [signal_net_pins]

# Tree nets over the slew aim on extracted wires. The nets are read once,
# before any edit: read after a move, a net whose driver had moved kept the
# wires of its old place, read 92.1 or 140.7 ps, and had its own loads moved
# in turn (two tries of release 1.3, one of which lost 141 ps of setup). A
# tree buffer among the pins over the aim moves halfway to the net's driver,
# so that the long wire is shared between the two nets; the 1.0 GHz cluster's
# clknet_leaf_18_clk_core reached clkbuf_11_7_0_clk_core 104 um from its
# driver at 73.2 ps. A move lengthens the moved buffer's own net, so each move
# is judged on estimated wires and taken back where that net would read over
# the aim of a spare flop's long leaf wire (80% of the limit): a leaf net that
# read 55.3 ps estimated after its move put a clock gate at 65.3 ps routed.
# Where no tree buffer is over the aim, or no move stands, the driver is sized
# up while a larger tree buffer of its threshold voltage is left, and the
# timer reads the new size on the extracted wires, which are read again after
# the moves. Sizing comes last because a larger buffer shifts its whole
# subtree: a BUFx24 in place of a BUFx12f on the 1.0 GHz trunk put the bank
# clock pins 24.1 ps apart, against 11.7 ps with the move.
source $flow_root/flow/lib/clock_lead.tcl
set slew_aim [expr {$flow(clock_slew_aim) * [clock_slew_limit $::env(FLOW_SDC)]}]
set move_aim [expr {$flow(spare_leaf_slew_aim) * [clock_slew_limit $::env(FLOW_SDC)]}]
set moved_insts {}
set over_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [set slew [net_slew $net]] <= $slew_aim} {
    continue
  }
  set driver [$net getFirstOutput]
  set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  set far {}
  if {$inst ne ""} {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$iterm ne $driver && [regexp {^BUFx} [[$sink getMaster] getName]] && [$iterm isInputSignal]
          && [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] slew_max] > $slew_aim} {
        lappend far $sink
      }
    }
  }
  lappend over_nets [list $net $slew $inst $far]
}

set size_nets {}
set moves 0
foreach item $over_nets {
  if {[llength [lindex $item 3]] > 0} {
    incr moves
  }
}
if {$moves > 0} {
  estimate_parasitics -placement
}
foreach item $over_nets {
  lassign $item net slew inst far
  set net_moves 0
  foreach sink $far {
    lassign [$inst getLocation] driver_x driver_y
    lassign [$sink getLocation] x y
    set touch [$sink isDoNotTouch]
    $sink setDoNotTouch false
    $sink setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    $sink setPlacementStatus PLACED
    estimate_parasitics -placement
    set own_net [[$sink findITerm Y] getNet]
    set own_slew [net_slew $own_net]
    set distance [ord::dbu_to_microns [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 2}]]
    if {$own_slew > $move_aim} {
      $sink setLocation $x $y
      $sink setPlacementStatus PLACED
      estimate_parasitics -placement
      puts [format "eco: clock net %s at %.1f ps, over the aim of %.1f ps: %s stays, %s would read %.1f ps (estimated, aim %.1f ps) with it %.1f um nearer" \
        [$net getName] $slew $slew_aim [$sink getName] [$own_net getName] $own_slew $move_aim $distance]
    } else {
      dict set moved_insts [$sink getName] 1
      incr net_moves
      puts [format "eco: clock net %s at %.1f ps, over the aim of %.1f ps: %s moved %.1f um towards %s, %s %.1f ps (estimated)" \
        [$net getName] $slew $slew_aim [$sink getName] $distance [$inst getName] [$own_net getName] $own_slew]
    }
    $sink setDoNotTouch $touch
  }
  if {$net_moves == 0} {
    lappend size_nets [list $net $slew $inst]
  }
}
if {$moves > 0} {
  foreach corner $corners {
    read_spef -corner $corner $out_dir/route.spef
  }
}

foreach item $size_nets {
  lassign $item net slew inst
  set before [expr {$inst eq "" ? "no driver" : [[$inst getMaster] getName]}]
  if {$inst eq "" || ![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $before -> size vt]
      || [set index [lsearch -exact $flow(clock_driver_sizes) $size]] < 0} {
    puts [format "eco: clock net %s at %.1f ps, over the aim of %.1f ps, driven by %s, not sized" \
      [$net getName] $slew $slew_aim $before]
    continue
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch false
  foreach size [lrange $flow(clock_driver_sizes) [expr {$index + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    if {[net_slew $net] <= $slew_aim} {
      break
    }
  }
  $inst setDoNotTouch $touch
  puts [format "eco: clock net %s at %.1f ps, over the aim of %.1f ps: %s from %s to %s, %.1f ps" \
    [$net getName] $slew $slew_aim [$inst getName] $before [[$inst getMaster] getName] [net_slew $net]]
}

# Bank clock pins
#
# The tree stage aims each bank pin's delay chain on estimated wires, and
# routing shifts the pins unequally. On the 1.1 GHz cluster they stood 15.3 ps
# apart at the tree and 29.1 ps apart routed, and with a bank's own sinks 73.3
# ps apart the flat skew read 102.5 ps. Where the routed pins spread over
# flow(bank_pin_spread), each bank under that bound from the latest pin takes
# a slower threshold voltage on the first one or more buffers of its chain.
# The swap keeps the footprint and the pins, so the wires stay as routed. Of
# the choices that keep the pin no later than the latest, the earliest that
# reaches the bound is taken, or else the latest.
proc bank_pin_arrivals {banks} {
  return [lmap bank $banks {clock_arrival $bank/clk_core}]
}

proc chain_slew {pin insts} {
  set slew [net_slew [$pin getNet]]
  foreach inst $insts {
    set slew [expr {max($slew, [net_slew [[$inst findITerm A] getNet]])}]
  }
  return $slew
}

if {[info exists flow(bank_pin_spread)]} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $flow(bank_master)} {
      lappend banks [$inst getName]
    }
  }
  set banks [lsort $banks]
  set arrivals [bank_pin_arrivals $banks]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "eco: bank clock pins at %s ps, %.1f ps apart (bound %s ps)" \
    [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $spread $flow(bank_pin_spread)]
  if {$spread > $flow(bank_pin_spread)} {
    set bound [expr {$latest - $flow(bank_pin_spread)}]
    foreach bank $banks arrival $arrivals {
      if {$arrival >= $bound} {
        continue
      }
      set pin [[$block findInst $bank] findITerm clk_core]
      set chain [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match ${bank}_clock_delay_* [$inst getName]] ? [$inst getName] : [continue]}
      }]]
      set chain [lmap name $chain {$block findInst $name}]
      if {[llength $chain] == 0} {
        puts [format "eco: %s at %.1f ps has no delay chain to slow" $bank $arrival]
        continue
      }
      set original [lmap inst $chain {[$inst getMaster] getName}]
      foreach inst $chain {
        $inst setDoNotTouch false
      }
      set candidates {}
      foreach vt $flow(bank_pin_vts) {
        for {set count 1} {$count <= [llength $chain]} {incr count} {
          set trial {}
          foreach inst $chain master $original {
            if {[llength $trial] < $count} {
              regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$vt master
            }
            lappend trial $master
            $inst swapMaster [[ord::get_db] findMaster $master]
          }
          set trial_arrival [clock_arrival $bank/clk_core]
          if {$trial_arrival > $arrival && $trial_arrival <= $latest && [chain_slew $pin $chain] <= $slew_aim} {
            lappend candidates [list $trial_arrival $trial]
          }
        }
      }
      set candidates [lsort -real -index 0 $candidates]
      set choice [list $arrival $original]
      foreach candidate $candidates {
        set choice $candidate
        if {[lindex $candidate 0] >= $bound} {
          break
        }
      }
      foreach inst $chain master [lindex $choice 1] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch true
      }
      puts [format "eco: %s clock pin from %.1f to %.1f ps, chain %s" $bank $arrival \
        [lindex $choice 0] [join [lindex $choice 1] " "]]
    }
    set arrivals [bank_pin_arrivals $banks]
    puts [format "eco: bank clock pins at %s ps, %.1f ps apart" [join [lmap arrival $arrivals {format %.1f $arrival}] " "] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}

# Timing repair of a round, on the wires of the last extraction: setup to the
# ECO's margin, then hold
proc repair_round {} {
  global flow
  # Paths that revision B lengthens with spare gates take more setup margin,
  # as uncertainty on their registers' clock pins for the repair
  set setup_uncertainty [sdc_uncertainty setup]
  set patch_clocks {}
  if {[info exists flow(eco_patch_paths)]} {
    foreach {pattern margin} $flow(eco_patch_paths) {
      set clocks [get_pins $pattern/CLK]
      set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] $clocks
      lappend patch_clocks {*}$clocks
      puts "eco: [llength $clocks] registers $pattern repaired to $margin ps of setup"
    }
  }
  if {[info exists flow(eco_setup_margin)]} {
    repair_timing -setup -setup_margin $flow(eco_setup_margin)
  } else {
    repair_timing -setup
  }
  if {[llength $patch_clocks] > 0} {
    set_clock_uncertainty -setup $setup_uncertainty $patch_clocks
  }

  # Hold margin
  #
  # Paths from input ports take more, since flat timing counts their budgets
  # from the mean arrival over the banks' flops too.
  if {[info exists flow(eco_port_hold_margin)]} {
    foreach {clock patterns} $flow(eco_port_hold_ports) {
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$flow(eco_port_hold_margin)}] \
        [get_ports $patterns -filter "direction == input"]
    }
  }
  # Hold cells may not take a path under the setup repair's margin: at 909 ps
  # the hold margin at the ingest ports took s_axis_tvalid's paths from +88.7
  # to +6.9 ps.
  set hold_setup_margin [expr {[info exists flow(eco_setup_margin)] ? $flow(eco_setup_margin) : 0}]
  repair_hold $flow(eco_hold_margin) $hold_setup_margin
  if {[info exists flow(eco_port_hold_margin)]} {
    foreach {clock patterns} $flow(eco_port_hold_ports) {
      set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $patterns -filter "direction == input"]
    }
  }
}

# Legalize only the new, resized and moved cells. Every other placed cell is
# locked for the run and released after it, so the routed wires still reach
# it. The touched nets, on a changed cell or with other pins than before, are
# routed again, and the result is extracted.
proc route_round {masters signal_pins moved_insts corners} {
  global out_dir
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && ![dict exists $moved_insts $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] new or resized cells"

  set touched {}
  foreach inst $changed {
    add_signal_nets touched $inst
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signal_pins $name] || [dict get $signal_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  puts "eco: [dict size $touched] touched nets"

  reroute_nets eco $touched
  file copy -force $out_dir/eco.def $out_dir/final.def
  file copy -force $out_dir/eco.v $out_dir/final.v
  read_extraction eco $corners
}

# Repair
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_round
route_round $masters $signal_pins $moved_insts $corners

# Setup on the extracted wires
#
# The repair judges the wires that it touches by estimate. On the 1.1 GHz
# cluster it left the worst path, from bank 2 into u_steer.credits[10], at
# +36.4 ps, which read +23.6 ps once routed and extracted. Where the
# extraction reads setup under the margin, a second round repairs on it.
if {[info exists flow(eco_setup_margin)]
    && [set wns [worst_slack -max -corner [lindex $corners 0]]] < $flow(eco_setup_margin)} {
  puts [format "eco: setup WNS %.1f ps on the extraction, under the margin of %s ps: second round" \
    $wns $flow(eco_setup_margin)]
  report_timing_summary eco_first $corners
  set masters [cell_masters]
  set signal_pins [signal_net_pins]
  remove_fillers
  global_route -start_incremental
  repair_round
  route_round $masters $signal_pins {} $corners
}

# Timing on extracted wires
report_timing_summary eco $corners
report_electrical eco
