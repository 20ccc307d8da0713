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
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set signal_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signal_pins [$net getName] [net_pins $net]
}

# Tree nets over the slew aim on extracted wires. A tree buffer among the
# pins over the aim moves halfway to the net's driver, so that the long wire
# is shared between the two nets; the 1.0 GHz cluster's clknet_leaf_18_clk_core
# reached clkbuf_11_7_0_clk_core 104 um from its driver at 73.2 ps. Where no
# tree buffer is over the aim, the driver is sized up while a larger tree
# buffer of its threshold voltage is left, and the timer reads the new size on
# the same extracted wires.
source $flow_root/flow/lib/clock_lead.tcl
set slew_aim [expr {$flow(clock_slew_aim) * [clock_slew_limit $::env(FLOW_SDC)]}]
set moved_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [set slew [net_slew $net]] <= $slew_aim} {
    continue
  }
  set driver [$net getFirstOutput]
  set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  set before [expr {$inst eq "" ? "no driver" : [[$inst getMaster] getName]}]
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
  if {[llength $far] > 0} {
    lassign [$inst getLocation] driver_x driver_y
    foreach sink $far {
      lassign [$sink getLocation] x y
      set touch [$sink isDoNotTouch]
      $sink setDoNotTouch false
      $sink setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
      $sink setPlacementStatus PLACED
      $sink setDoNotTouch $touch
      dict set moved_insts [$sink getName] 1
      puts [format "eco: clock net %s at %.1f ps, over the aim of %.1f ps: %s moved %.1f um towards %s" \
        [$net getName] $slew $slew_aim [$sink getName] \
        [ord::dbu_to_microns [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 2}]] [$inst getName]]
    }
    continue
  }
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

# Repair
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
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

# Legalize only the new, resized and moved cells. Every other placed cell is locked
# for the run and released after it, so the routed wires still reach it.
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

# Touched nets: on a changed cell, or with other pins than before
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

# Route and fill
reroute_nets eco $touched
file copy -force $out_dir/eco.def $out_dir/final.def
file copy -force $out_dir/eco.v $out_dir/final.v

# Timing on extracted wires
read_extraction eco $corners
report_timing_summary eco $corners
report_electrical eco
