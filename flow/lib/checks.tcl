# Stage checks and timing summaries

# Constraints: every SDC query matched, and every endpoint is timed. Pins held
# constant (case analysis, tie cells), clock pins with only a period check,
# unloaded inputs (reg_addr[1:0]) and unloaded cell outputs, such as the unused
# bits of an SRAM word, are not endpoints.
proc check_constraints {} {
  set faults {}
  foreach miss $::sdc_misses {
    lappend faults "constraint matches nothing: $miss"
  }
  set open {}
  foreach pin [sta::endpoints] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {($port && $direction eq "input") || (!$port && $direction eq "output")} {
      continue
    }
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin slack_max] eq "INF"} {
      lappend open [get_full_name $pin]
    }
  }
  if {[llength $open] > 0} {
    lappend faults "[llength $open] unconstrained endpoints, such as [join [lrange [lsort $open] 0 4] {, }]"
  }
  return $faults
}

# Macros: placed and fixed, inside the core, on the manufacturing grid and
# clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  return $faults
}

# Supplies: every supply pin on its net, and each net one connected grid
proc check_supplies {} {
  set faults {}
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    lappend faults "[llength $loose] supply pins unconnected, such as [join [lrange $loose 0 4] {, }]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "supply $net: $message"
    }
  }
  return $faults
}

# A stage that fails its checks keeps its outputs only under .failed names, so
# that make does not take them as done
proc finish_stage {name faults} {
  global out_dir
  if {[llength $faults] == 0} {
    return
  }
  foreach fault $faults {
    puts "$name: $fault"
  }
  foreach suffix {odb def v} {
    file rename -force $out_dir/$name.$suffix $out_dir/$name.failed.$suffix
  }
  exit 1
}

proc check_legal {} {
  if {[catch {check_placement -verbose} message]} {
    return [list "placement: $message"]
  }
  return {}
}

# Timing summary: WNS and TNS at the slow corner, hold at the fast one, and
# the failing setup endpoints sorted by the kind of path that reaches them
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_property $pin instance]
  set master [[ord::get_db] findMaster [get_property [get_property $inst liberty_cell] name]]
  if {$master ne "NULL" && [$master isBlock]} {
    return macro
  }
  return register
}

proc report_timing_summary {name corners} {
  global out_dir
  set file $out_dir/$name.timing.rpt
  set setup_corner [lindex $corners 0]
  set hold_corner [lindex $corners end]
  set wns [worst_slack -max -corner $setup_corner]
  set tns [total_negative_slack -max -corner $setup_corner]
  set hold [worst_slack -min -corner $hold_corner]

  set classes {}
  set paths [find_timing_paths -path_delay max -corner $setup_corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set from [endpoint_kind [get_property $path startpoint]]
    set to [endpoint_kind [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class "$from to $to"
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack]
    }
    lassign [dict get $classes $class] count worst
    dict set classes $class [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  }

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set summary [format "%s: setup WNS %.1f ps TNS %.1f ps (%s), hold WNS %.1f ps (%s), %d failing endpoints, %d cells, %.1f%% SLVT" \
    $name $wns $tns $setup_corner $hold $hold_corner [llength $paths] $cells [expr {100.0 * $slvt / max(1, $cells)}]]
  set channel [open $file w]
  puts $channel $summary
  dict for {class figures} $classes {
    lassign $figures count worst
    puts $channel [format "  %-22s %6d endpoints, worst %.1f ps" $class $count $worst]
  }
  close $channel
  puts $summary

  report_checks -path_delay max -corner $setup_corner -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner $hold_corner -group_path_count 3 -digits 1 >> $file
  report_design_area >> $file
}

# Clock arrival at register and macro clock pins, per clock, at the slow
# corner: insertion (latest), earliest and the spread between them
proc report_clock_tree {name corners} {
  global out_dir
  set corner [lindex $corners 0]
  set channel [open $out_dir/$name.clock.rpt w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach kind {registers macros} {
      set times {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set macro [[[ord::get_db] findMaster [get_property [get_property [get_property $pin instance] liberty_cell] name]] isBlock]
        if {($kind eq "macros") != $macro} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "INF" && $arrival ne "-INF"} {
          lappend times $arrival
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s: %s %s, %d clock pins, insertion %.1f ps, earliest %.1f ps, mean %.1f ps, spread %.1f ps (%s)" \
        $name $clock_name $kind [llength $times] $latest $earliest $mean [expr {$latest - $earliest}] $corner]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  report_clock_skew -digits 1 >> $out_dir/$name.clock.rpt
}

# A figure of the level's SDC
proc sdc_value {pattern what} {
  set sdc_in [open $::env(FLOW_SDC)]
  set found [regexp -line $pattern [read $sdc_in] -> value]
  close $sdc_in
  if {!$found} {
    error "no $what in $::env(FLOW_SDC)"
  }
  return $value
}

# Hold repair to a margin
#
# The margin goes onto the hold uncertainty for the repair, which itself aims
# just below zero. Given a margin of zero or more, the repair also pads every
# endpoint that meets hold narrowly: at the cluster's global route, 22
# endpoints under a 5 ps margin took 1,063 buffers that way.
proc sdc_uncertainty {kind} {
  return [sdc_value "^\\s*set_clock_uncertainty\\s+-$kind\\s+(\\S+)" "$kind uncertainty"]
}

proc hold_uncertainty {} {
  return [sdc_uncertainty hold]
}

# A setup margin keeps the hold cells off paths that would fall under it.
proc repair_hold {margin {setup_margin 0}} {
  set uncertainty [hold_uncertainty]
  set_clock_uncertainty -hold [expr {$uncertainty + $margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.001 -setup_margin $setup_margin
  set_clock_uncertainty -hold $uncertainty [all_clocks]
}
