# Clock pins tapped ahead of the register tree

# Clock arrival at a pin at the slow corner, late edge
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_register_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_property [get_property $pin instance] liberty_cell] name]]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock slew limit of the constraints (set_max_transition -clock_path), in ps
proc clock_slew_limit {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
    error "clock slew: $sdc sets no set_max_transition -clock_path"
  }
  return $limit
}

# Worst slew at the pins of a net, slow corner
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Among candidates {arrival area ...}, the smallest cell whose arrival lies
# within tolerance of the nearest to the target
proc pick_candidate {candidates target tolerance} {
  if {[llength $candidates] == 0} {
    return {}
  }
  set nearest [tcl::mathfunc::min {*}[lmap item $candidates {expr {abs([lindex $item 0] - $target)}}]]
  set best {}
  foreach item $candidates {
    if {abs([lindex $item 0] - $target) <= $nearest + $tolerance
        && ($best eq "" || [lindex $item 1] < [lindex $best 1])} {
      set best $item
    }
  }
  return $best
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight]}]
}

# A leaf buffer left with no load goes, with its net. Returns the buffer
# that went, if any.
proc drop_unloaded_driver {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set driver [$net getFirstOutput]
  set dropped {}
  if {$driver ne "NULL"} {
    set dropped [$driver getInst]
    odb::dbInst_destroy $dropped
  }
  odb::dbNet_destroy $net
  return $dropped
}

# Clock pins of macros
proc macro_clock_pins {masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    error "clock lead: no clock pins on $masters"
  }
  return $pins
}

set ::clock_lead_count 0

# Net at the head of a chain of buffers and inverters above a clock net, and
# the number of inverters on the way. A clock gate or any other cell ends the
# chain.
proc clock_source {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      break
    }
    if {[regexp {^(INV|CKINV)} [$master getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

# Each clock pin gets a buffer of its own, fed from the tree net whose
# arrival lands nearest to the mean register arrival less the lead. The nets
# tried are those into tree buffers within reach of the pin, each with every
# buffer size given, and the buffer stands beside that tree buffer. A pin
# keeps its leaf where no tap lands nearer to the target.
#
# A tap must keep both nets under the slew aim. The taps on the upper nets
# had put one bank net at 65.7 ps at typical. Within the tolerance of the
# nearest arrival, the smallest buffer is taken.
#
# Taps on far nets went wrong two ways: a long wire on an upper net slowed
# every register by 50 to 150 ps, and a long wire behind the new buffer came
# out of routing up to 80 ps faster than its estimate. Moving the pin straight
# onto a higher net, with no buffer, left the upper SRAMs of the bank late.
proc lead_clock_pins {clock pins lead reach buffers slew_aim tolerance} {
  set block [ord::get_db_block]
  set target [expr {[mean_register_arrival $clock] - $lead}]
  set tree_buffers {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL"
        && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      lappend tree_buffers $inst
    }
  }
  foreach clock_iterm $pins {
    set inst [$clock_iterm getInst]
    set pin_name "[$inst getName]/[[$clock_iterm getMTerm] getName]"
    set leaf_net [$clock_iterm getNet]
    lassign [$clock_iterm getAvgXY] found pin_x pin_y

    # Candidate taps: the nets into tree buffers near the pin that carry the
    # pin's own clock. A net behind a clock gate carries a gated clock.
    set taps {}
    set source [clock_source $leaf_net]
    foreach buffer_inst $tree_buffers {
      lassign [$buffer_inst getLocation] x y
      set input_net [[$buffer_inst findITerm A] getNet]
      if {abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu $reach]
          && [clock_source $input_net] eq $source} {
        lappend taps [list $input_net $buffer_inst]
      }
    }
    if {[llength $taps] == 0} {
      puts "clock lead: $pin_name keeps its leaf, no tree buffer within reach"
      continue
    }

    # Own buffer
    set leaf_arrival [clock_arrival $pin_name]
    set name "clock_lead_[incr ::clock_lead_count]"
    set tap_inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffers 0]] $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    $tap_inst setPlacementStatus PLACED
    $clock_iterm disconnect
    $clock_iterm connect $tap_net
    foreach iterm [$tap_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tap_net
      } elseif {[$iterm isInputSignal]} {
        set tap_input $iterm
      }
    }

    # Try each tap and size
    set candidates {}
    foreach tap $taps {
      lassign $tap net driver_inst
      lassign [$driver_inst getLocation] tree_x tree_y
      $tap_input disconnect
      $tap_input connect $net
      $tap_inst setLocation $tree_x $tree_y
      foreach buffer $buffers {
        $tap_inst swapMaster [[ord::get_db] findMaster $buffer]
        estimate_parasitics -placement
        if {max([net_slew $net], [net_slew $tap_net]) > $slew_aim} {
          continue
        }
        lappend candidates [list [clock_arrival $pin_name] [master_area $buffer] $net $tree_x $tree_y $buffer]
      }
    }
    set best [pick_candidate $candidates $target $tolerance]
    if {$best ne ""} {
      lassign $best arrival area net x y buffer
    }
    if {$best eq "" || abs($arrival - $target) >= abs($leaf_arrival - $target)} {
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
      odb::dbInst_destroy $tap_inst
      odb::dbNet_destroy $tap_net
      estimate_parasitics -placement
      puts [format "clock lead: %s keeps its leaf at %.1f ps, target %.1f ps" $pin_name $leaf_arrival $target]
      continue
    }
    $tap_input disconnect
    $tap_input connect $net
    $tap_inst setLocation $x $y
    $tap_inst swapMaster [[ord::get_db] findMaster $buffer]
    set dropped [drop_unloaded_driver $leaf_net]
    set tree_buffers [lsearch -all -inline -exact -not $tree_buffers $dropped]
    set_dont_touch [get_cells $name]
    puts [format "clock lead: %s from %s by %s at %.1f ps, target %.1f ps" \
      $pin_name [$net getName] $buffer $arrival $target]
  }
  estimate_parasitics -placement
}
