# Leakage and size recovery on the routed database, after the ECO stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/checks.tcl

# Setup and hold are judged at slow and fast. Power is read at typical.
set corners {slow fast typical}
set timing_corners {slow fast}
load_routed_stage $out_dir/eco.odb $corners

foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}

# Figures before and after: timing, cell area, and power at typical by group.
# The macros' power is left out of the logic's.
proc report_recovery {name} {
  global out_dir timing_corners
  report_timing_summary $name $timing_corners
  report_power -corner typical -digits 4 > $out_dir/$name.power.rpt
  set channel [open $out_dir/$name.power.rpt]
  set logic 0.0
  set leakage 0.0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak total]} {
      set logic [expr {$logic + $total}]
      set leakage [expr {$leakage + $leak}]
    }
  }
  close $channel
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      set area [expr {$area + [master_size $master]}]
    }
  }
  puts [format "%s: logic power %.3f mW, logic leakage %.2f uW at typical, standard cell area %.1f um2" \
    $name [expr {$logic * 1e3}] [expr {$leakage * 1e6}] $area]
}

report_recovery recover_before

# Cells of a query that are not yet held
proc free_insts {cells} {
  set insts {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isDoNotTouch]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Cells left alone: macros, clock tree cells, spares and dont_touch cells
set block [ord::get_db_block]
set kept {}
set masters {}
set origins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend kept $inst
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend kept $inst
  }
}

# A level above that times this one on its views can rely on port paths
# being faster than their budgets, so where flow(recover_keep_ports) is set,
# the cells on paths from input ports and to output ports stay as they are
if {[info exists flow(recover_keep_ports)] && $flow(recover_keep_ports)} {
  set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] \
    [get_fanin -to [all_outputs] -only_cells]]
  lappend kept {*}[free_insts $port_cells]
}
# Revision B rewires spare cells into the paths around flow(spare_groups)
# and can resize nothing, so the cells before and after those registers keep
# the slack that it needs
if {[info exists flow(recover_keep_spare_groups)] && $flow(recover_keep_spare_groups)} {
  set group_cells [get_cells -quiet [dict keys $flow(spare_groups)]]
  set group_cells [concat $group_cells \
    [get_fanin -to [get_pins -of_objects $group_cells -filter "direction == input"] -only_cells] \
    [get_fanout -from [get_pins -of_objects $group_cells -filter "direction == output"] -only_cells]]
  lappend kept {*}[free_insts $group_cells]
}
# The paths that the ECO gave revision B's extra margin keep it
if {[info exists flow(eco_patch_paths)]} {
  set patch_cells [get_cells [dict keys $flow(eco_patch_paths)]]
  foreach cell [get_fanin -to [get_pins -of_objects $patch_cells -filter "direction == input"] -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      lappend kept $inst
    }
  }
}
set kept [lsort -unique $kept]
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "recover: [llength $kept] clock tree, spare, port path, spare group and patch path cells kept as they are"

remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getOrigin]
}

# Hold is judged with the ECO's margin on the uncertainty, and on input ports
# with its port margin, for the whole recovery
set hold_uncertainty [hold_uncertainty]

proc hold_margins {on} {
  global flow hold_uncertainty
  set margin [expr {$on ? $flow(eco_hold_margin) : 0}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] [all_clocks]
  if {[info exists flow(eco_port_hold_margin)]} {
    set port_margin [expr {$on ? $flow(eco_port_hold_margin) : 0}]
    foreach {clock patterns} $flow(eco_port_hold_ports) {
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$port_margin}] \
        [get_ports $patterns -filter "direction == input"]
    }
  }
}

# Recovery timing
set setup_before [worst_slack -max]

# After routing, changed cells on paths under the goal take their first
# threshold back. The stage's faulty case turns that off.
if {![info exists flow(recover_restore)]} {
  set flow(recover_restore) 1
}
set setup_goal [expr {min($setup_before, $flow(recover_setup_margin) + $flow(recover_guard))}]
hold_margins 1

# The repair's own power recovery (repair_timing -recover_power) takes its
# whole result back when the worst path ends a fraction of a picosecond under
# the margin, which it did on the bank at 30 and 31 ps. Cells are therefore
# changed one at a time. A change is kept while the level's worst setup slack
# stays at the goal, the cell's pins keep the margin and the hold slack they
# had. Judged by the level's slack alone, a cluster whose ECO ended under the
# margin let recovered paths fall to that figure. The
# slack at the cell's own pins only picks the candidates: a run on the bank
# that judged by them alone ended 33 ps under the margin.
proc cell_slacks {cell} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

proc try_master {cell master} {
  global flow setup_goal
  lassign [cell_slacks $cell] setup hold
  if {$setup < $flow(recover_setup_margin) + $flow(recover_guard)} {
    return 0
  }
  set before [get_property $cell ref_name]
  replace_cell $cell $master
  lassign [cell_slacks $cell] setup_after hold_after
  if {[worst_slack -max] >= $setup_goal && $setup_after >= $flow(recover_setup_margin) + $flow(recover_guard)
      && $hold_after >= min($hold, 0.0)} {
    return 1
  }
  replace_cell $cell $before
  return 0
}

proc cell_kind {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} kind
  return $kind
}

proc cell_vt {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return ""
  }
  return $vt
}

# Changed cells on the worst path go back to their first master, or with
# same_footprint to its threshold at their present size, until the worst
# setup slack reaches the goal or the path holds no such cell
proc take_back {goal same_footprint} {
  global masters
  set count 0
  while {[worst_slack -max] < $goal} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set undone 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [[sta::sta_to_db_inst $cell] getName]
      if {![dict exists $masters $name]} {
        continue
      }
      set now [get_property $cell ref_name]
      set first [dict get $masters $name]
      if {$first eq $now} {
        continue
      }
      if {$same_footprint} {
        set first "[cell_kind $now]_ASAP7_75t_[cell_vt $first]"
      }
      if {$first ne $now} {
        replace_cell $cell $first
        incr undone
      }
    }
    if {$undone == 0} {
      break
    }
    incr count $undone
  }
  return $count
}

# Library cells by function, threshold and size. Sizes of one function share
# the name ahead of the drive and the signal pins.
proc usable {master} {
  if {[string match HB*xp67_ASAP7* $master]} {
    return 1
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return [expr {[llength [get_lib_cells -quiet $master]] > 0}]
}

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[regexp {^(.+)x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $name -> function fraction vt] && [usable $name]} {
      dict lappend sizes "$function $vt [signal_pins $master]" [list [master_size $master] $name]
    }
  }
}

proc smaller_sizes {master} {
  global sizes
  set name [$master getName]
  if {![regexp {^(.+)x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $name -> function fraction vt]} {
    return {}
  }
  set area [master_size $master]
  set found {}
  foreach entry [lsort -real -decreasing -index 0 [dict get $sizes "$function $vt [signal_pins $master]"]] {
    if {[lindex $entry 0] < $area} {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Candidates, the cells with the most setup slack first
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
      || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend candidates [list [lindex [cell_slacks $cell] 0] $inst $cell]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "recover: [llength $candidates] candidate cells"

# Threshold swaps: SLVT to LVT, then LVT to RVT
foreach {from to} {SL L L R} {
  set count 0
  foreach entry $candidates {
    lassign $entry slack inst cell
    set master [get_property $cell ref_name]
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" target] || ![usable $target]} {
      continue
    }
    incr count [try_master $cell $target]
  }
  puts "recover: $count swaps from $from to $to"
}

# Smaller sizes, in steps while the cell keeps its margins. Registers keep
# their size, because a new size changes the load on the clock leaf.
set count 0
foreach entry $candidates {
  lassign $entry slack inst cell
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  foreach target [smaller_sizes [$inst getMaster]] {
    if {![try_master $cell $target]} {
      break
    }
    incr count
  }
}
puts "recover: $count downsizing steps"

# A change also moves the load and slew that its driver sees, which the
# cell's own pins do not show. Changed cells on the worst path go back to
# their first master until the level is as good as before, or at its margin
# and guard.
puts "recover: [take_back $setup_goal 0] changes taken back on paths under [format %.1f $setup_goal] ps"

# Slew and load
#
# Downsizing gave an INVx8 with 47 loads an INVx1, whose loads sign-off read
# at 487 ps against the 320 ps limit. Slew and load are repaired after the
# swaps with 10% of their limits in hand, for sign-off's extraction. Like the
# ECO, the repair frees scan_mode, which the flow holds at 0.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

repair_timing -hold -hold_margin -0.001
hold_margins 0

foreach inst $kept {
  $inst setDoNotTouch 0
}

# Legalizes every cell but those in the list, which are locked for the run
# and released after it, so that the routed wires still reach them
proc legalize_around {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets of the given cells and of every cell that left its origin
proc nets_to_reroute {cells origins} {
  set touched {}
  foreach inst $cells {
    add_signal_nets touched $inst
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $origins $name] && [dict get $origins $name] ne [$inst getOrigin]} {
      add_signal_nets touched $inst
    }
  }
  return $touched
}

# Changes by kind. A swap between thresholds keeps the footprint and its
# wires. A new size or a new cell is legalized with every other cell locked.
set swaps {}
set resized {}
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    continue
  }
  set before [dict get $masters $name]
  if {$before eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  } elseif {[cell_kind $before] eq [cell_kind $master]} {
    dict incr swaps "[cell_vt $before] to [cell_vt $master]"
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  } else {
    lappend resized $inst
  }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]
dict for {kind count} $swaps {
  puts "recover: $count threshold swaps $kind"
}
puts "recover: [llength $resized] resized cells, [llength $added] new cells, $removed removed cells"

legalize_around $locked

# Nets of the moved, resized and new cells are routed anew
set touched [nets_to_reroute [concat $resized $added] $origins]
puts "recover: [dict size $touched] touched nets"
reroute_nets recover $touched

# Timing on extracted wires. Where the new wires cost setup below the margin,
# changed cells on the late paths take their first threshold back, which
# keeps every wire, and the stage is written again.
read_extraction recover $corners
set final_goal [expr {min($setup_before, $flow(recover_setup_margin))}]
set restored 0
if {$flow(recover_restore)} {
  set restored [take_back $final_goal 1]
}
puts "recover: $restored cells take their first threshold back on extracted wires"

# A smaller driver on a long net can lose more on its new wire than its first
# threshold gives back. The repair then swaps thresholds alone, which keeps
# every footprint and wire.
if {$flow(recover_restore) && [worst_slack -max] < $final_goal} {
  set swapped {}
  foreach inst [$block getInsts] {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $flow(recover_setup_margin) -sequence vt_swap
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $swapped [$inst getName]] && [dict get $swapped [$inst getName]] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  puts "recover: $count threshold swaps by the repair on extracted wires"
  incr restored $count
}
if {$restored > 0} {
  save_stage recover
}

# Slew and load on the extracted wires, with scan_mode freed as for the repair.
# The repair above reads the wires before legalization and routing, and cells
# that the case analysis leaves untimed have no slack to keep their size: at
# 1.0 GHz a buffer of scan_mode went from BUFx3 to BUFx2, and once its net was
# routed anew the inverter behind it drove 322 ps against the 320 ps limit
# (sign-off read 327 ps at the next load). Where a net is over a limit here,
# a second repair with the same margins is legalized and routed like the first.
proc electrical_violations {name} {
  unset_case_analysis [get_ports scan_mode]
  report_check_types -max_slew -max_capacitance -violators > $::out_dir/$name.electrical.rpt
  set_case_analysis 0 [get_ports scan_mode]
  set channel [open $::out_dir/$name.electrical.rpt]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}

set over [electrical_violations recover_extracted]
puts "recover: $over pins over a slew or load limit on extracted wires"
if {$over > 0} {
  set round_masters {}
  set round_origins {}
  foreach inst [$block getInsts] {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
    dict set round_origins [$inst getName] [$inst getOrigin]
  }
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_masters $name] && [dict get $round_masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  legalize_around $locked
  set touched [nets_to_reroute $changed $round_origins]
  puts "recover: second repair of slew and load, [llength $changed] new or resized cells, [dict size $touched] touched nets"
  reroute_nets recover $touched
  read_extraction recover $corners
}

report_recovery recover

# The stage fails if setup by the constraints ends under the margin, or under
# the ECO's own figure where that was lower, or hold fails
set faults {}
set check_goal [expr {min($setup_before, $flow(recover_setup_margin))}]
set setup_after [worst_slack -max -corner slow]
if {$setup_after < $check_goal} {
  lappend faults [format "setup WNS %.1f ps at slow under the goal of %.1f ps" $setup_after $check_goal]
}
set hold_after [worst_slack -min -corner fast]
if {$hold_after < 0} {
  lappend faults [format "hold WNS %.1f ps at fast" $hold_after]
}
# A test case may plant a fault here (FLOW_MUTATE)
if {[info exists ::env(FLOW_MUTATE)]} {
  source $::env(FLOW_MUTATE)
}
set over [electrical_violations recover]
if {$over > 0} {
  lappend faults "$over pins over a slew or load limit on extracted wires"
}
finish_stage recover $faults
file copy -force $out_dir/recover.def $out_dir/final.def
file copy -force $out_dir/recover.v $out_dir/final.v
