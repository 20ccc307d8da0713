# Cluster clock trees
#
# clk_core enters at the southwest corner and reaches the top's flops, the
# egress SRAMs and the clock pin at the middle of each bank's south edge. The
# bank views carry the tree inside each bank, so the trunk is balanced against
# the bank's own insertion. Tree cells are SLVT, as in the bank. With RVT the
# top's registers saw 647 ps at the slow corner, against 462 ps now.
#
# The trunk to the bank clock pins takes double width and spacing (below).
# Earlier trials of the rule missed setup on the register block's counters,
# which stood 300 um from their step registers then. With the step registers
# beside their counters the rule gained 14.1 ps of routed setup and 4.9 ps of
# skew over every sink.
set cts_options {
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  -root_buf BUFx24_ASAP7_75t_SL
  -sink_clustering_size 30
  -apply_ndr none
}
# Egress SRAM clocks
#
# The tree builder puts the SRAMs on the banks' macro tree, which clocked the
# column about 60 ps ahead of the flops that write it, and that much came off
# the setup of the buffer's write data. Their clock pins are left out of the
# tree, and each SRAM then takes a leaf buffer of its own beside its clock
# pins, fed from the tree net that brings it nearest to a small lead over the
# flops. One buffer for all eight pins (200 fF) drew 0.1 mA through the rails
# at the channel's edge and dropped 21 mV there.
set sram_clock_pins [macro_clock_pins $flow(egress_master)]
set sram_clock_net [[lindex $sram_clock_pins 0] getNet]
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

flow_hook clock_tree
clock_tree_synthesis {*}$cts_options

# Trunk budget
#
# The trunk's share of the insertion is flow(trunk_insertion). Where the tree
# reaches the latest bank clock pin later than that, the tree is built again
# the tool's other way (the hook clock_tree_again), and the tree that reaches
# the bank pins earlier is kept. At 1.0 GHz the first tree reached them at
# 320.1 ps with BUFx24 on its upper levels, the heads came later still, the
# pin chains that wait for them parted the routed bank pins by 26.7 ps, and
# the flat skew read 101.7 ps; the tree built again reaches them by 264.8 ps.
# At 1.1 GHz the first tree reaches them by 248.1 ps and stays.
proc bank_pin_latest {} {
  estimate_parasitics -placement
  return [tcl::mathfunc::max {*}[lmap bank {u_bank0 u_bank1 u_bank2 u_bank3} {clock_arrival $bank/clk_core}]]
}
set trunk_arrival [bank_pin_latest]
puts [format "cts: the tree reaches the bank clock pins by %.1f ps (trunk share %s ps)" $trunk_arrival $flow(trunk_insertion)]
if {$trunk_arrival > $flow(trunk_insertion)} {
  set first_options $cts_options
  flow_hook clock_tree_again
  set again_arrival [bank_pin_latest]
  puts [format "cts: built again, the tree reaches the bank clock pins by %.1f ps" $again_arrival]
  if {$again_arrival >= $trunk_arrival} {
    clock_tree_synthesis {*}$first_options
    puts [format "cts: the first tree is built again and kept (%.1f ps)" [bank_pin_latest]]
  }
}

# Bank pin delay
#
# The top's tree on this outline reaches its flops about 40 ps after the
# banks' flops, because its gated branches in the channel and at the merge
# lie deeper than the bank views allow for. One BUFx12f ahead of each bank
# clock pin held the flat cluster's skew at 84.9 ps, but left the bank flops
# that launch the record streams 23 ps ahead of the merge heads that capture
# them, and about 700 hold buffers on those paths. Each bank pin now takes a
# chain of buffers that lands the bank's flops, its pin arrival plus its mean
# insertion, on the mean arrival of its own heads. The smallest chain within
# tolerance of the nearest is kept, and every net of it stays under the slew
# aim.
proc head_arrivals {pattern} {
  set heads {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[regexp $pattern [get_full_name $pin] -> index]} {
      dict lappend heads $index [get_property $pin arrival_max_rise]
    }
  }
  return $heads
}

proc delay_chain {block pin net name masters} {
  set insts {}
  set input $net
  set index 0
  lassign [$pin getAvgXY] found x y
  foreach master $masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_[incr index]]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x [expr {$y - [ord::microns_to_dbu [expr {$::flow(macro_halo) + 1.0 + 0.54 * $index}]]}]
    $inst setPlacementStatus PLACED
    lappend insts $inst
    set input $output
  }
  $pin disconnect
  $pin connect $input
  return $insts
}

proc remove_delay_chain {pin net insts} {
  $pin disconnect
  $pin connect $net
  foreach inst $insts {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

set block [ord::get_db_block]
estimate_parasitics -placement
set heads [head_arrivals $flow(bank_head_pattern)]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  regexp {(\d+)$} $bank -> index
  if {![dict exists $heads $index]} {
    error "cts: no head registers of $bank match $flow(bank_head_pattern)"
  }
  set head_mean [expr {[tcl::mathop::+ {*}[dict get $heads $index]] / [llength [dict get $heads $index]]}]
  set lag [expr {[dict exists $flow(bank_head_lag) $bank] ? [dict get $flow(bank_head_lag) $bank] : 0}]
  set target [expr {$head_mean + $lag - $flow(bank_clock_insertion)}]
  set pin [[$block findInst $bank] findITerm clk_core]
  set net [$pin getNet]

  set candidates {}
  foreach master $flow(bank_clock_delays) {
    set masters {}
    for {set stages 1} {$stages <= $flow(bank_clock_delay_stages)} {incr stages} {
      lappend masters $master
      set insts [delay_chain $block $pin $net ${bank}_clock_delay $masters]
      estimate_parasitics -placement
      set slew [net_slew $net]
      foreach inst $insts {
        set slew [expr {max($slew, [net_slew [[$inst findITerm Y] getNet]])}]
      }
      if {$slew <= $clock_slew_aim} {
        lappend candidates [list [clock_arrival $bank/clk_core] [expr {$stages * [master_area $master]}] $masters]
      }
      remove_delay_chain $pin $net $insts
    }
  }
  set best [pick_candidate $candidates $target $flow(clock_leaf_tolerance)]
  if {$best eq ""} {
    error "cts: no delay chain ahead of $bank meets the slew aim of $clock_slew_aim ps"
  }
  lassign $best arrival area masters
  foreach inst [delay_chain $block $pin $net ${bank}_clock_delay $masters] {
    set_dont_touch [get_cells [$inst getName]]
  }
  puts [format "cts: %s clock pin at %.1f ps by %d x %s, target %.1f ps (heads' mean %.1f ps less %s ps)" \
    $bank $arrival [llength $masters] [lindex $masters 0] $target $head_mean $flow(bank_clock_insertion)]
}
estimate_parasitics -placement

# Trunk wire rule
#
# With flow(trunk_rule) set, the nets from the clock port down to the bank
# clock pins take double width and double spacing, which halves their
# resistance and their coupling to the strip's signal wires.
proc trunk_nets {port pins} {
  set nets {}
  foreach iterm $pins {
    set net [$iterm getNet]
    while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $nets
}

if {$flow(trunk_rule)} {
  set bank_pins {}
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend bank_pins [[[ord::get_db_block] findInst $bank] findITerm clk_core]
  }
  create_ndr -name trunk -width *2 -spacing *2
  foreach net [trunk_nets clk_core $bank_pins] {
    assign_ndr -ndr trunk -net [$net getName]
    puts "trunk rule: [$net getName]"
  }
}

proc larger_sizes {master sizes} {
  set area [master_area $master]
  return [lsearch -all -inline -not [lmap size $sizes {expr {[master_area $size] > $area ? $size : ""}}] {}]
}

# SRAM leaves, once the trunk has its rule. Each takes the smallest buffer
# within tolerance of the nearest arrival to its target, under the slew aim.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_register_arrival clk_core] - $flow(sram_clock_lead)}]
set reach [ord::microns_to_dbu $flow(sram_clock_reach)]
set sram_groups [dict create]
foreach iterm $sram_clock_pins {
  dict lappend sram_groups [$iterm getInst] $iterm
}
set leaf_index 0
dict for {sram pins} $sram_groups {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set name sram_clock_leaf_[incr leaf_index]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $flow(sram_clock_buffers) 0]] $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $pins {
    $iterm connect $leaf_net
  }
  $leaf setLocation [expr {$pin_x + [ord::microns_to_dbu $flow(macro_halo)]}] $pin_y
  $leaf setPlacementStatus PLACED

  # Taps: nets of the free-running clock into tree buffers within reach. The
  # reach widens in steps while no tap comes within tolerance of the target,
  # since nets of other arrivals stand higher in the tree and further off.
  set reach_step $flow(sram_clock_reach)
  for {set reach_um $reach_step} {$reach_um <= $flow(sram_clock_reach_max)} {set reach_um [expr {$reach_um + $reach_step}]} {
    set reach [ord::microns_to_dbu $reach_um]
    set taps {}
    foreach inst [$block getInsts] {
      set input [$inst findITerm A]
      if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || [string match sram_clock_leaf* [$inst getName]]
          || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"
          || [lindex [clock_source [$input getNet]] 0] ne [$sram_clock_net getName]} {
        continue
      }
      # The port's net and the banks' delay chains, whose buffers are fixed,
      # stay as built
      set tap_driver [[$input getNet] getFirstOutput]
      if {$tap_driver eq "NULL" || [[$tap_driver getInst] isDoNotTouch]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach && [$input getNet] ni $taps} {
        lappend taps [$input getNet]
      }
    }
    # Where no tap stays under the slew aim with the leaf's load, the tap's
    # driver may take a larger size too. With BUFx4f and BUFx6f in the tree, no
    # tap of SRAM 0 met the aim as built.
    set candidates {}
    foreach upsize {0 1} {
      foreach net $taps {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
        set driver [[$net getFirstOutput] getInst]
        set driver_master [[$driver getMaster] getName]
        set driver_sizes [expr {$upsize ? [larger_sizes $driver_master $flow(clock_leaf_sizes)] : [list $driver_master]}]
        foreach driver_size $driver_sizes {
          $driver swapMaster [[ord::get_db] findMaster $driver_size]
          foreach buffer $flow(sram_clock_buffers) {
            $leaf swapMaster [[ord::get_db] findMaster $buffer]
            estimate_parasitics -placement
            if {max([net_slew $net], [net_slew $leaf_net]) > $clock_slew_aim} {
              continue
            }
            set arrival [clock_arrival "[$sram getName]/[[[lindex $pins 0] getMTerm] getName]"]
            set area [expr {[master_area $buffer] + [master_area $driver_size] - [master_area $driver_master]}]
            lappend candidates [list $arrival $area $net $buffer $driver_size]
          }
        }
        $driver swapMaster [[ord::get_db] findMaster $driver_master]
      }
      if {[llength $candidates] > 0} {
        break
      }
    }
    if {[llength $candidates] == 0} {
      continue
    }
    set arrivals [lsort -real [lmap item $candidates {lindex $item 0}]]
    puts [format "cts: %s: %d candidates within %.0f um, %s ps, target %.1f ps" [$sram getName] [llength $candidates] \
      $reach_um [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $target]
    set nearest [tcl::mathfunc::min {*}[lmap arrival $arrivals {expr {abs($arrival - $target)}}]]
    if {$nearest <= $flow(clock_leaf_tolerance) || [lindex $arrivals end] < $target - $flow(clock_leaf_tolerance)} {
      break
    }
  }
  # Where every tap arrives too early or too late, the earlier taps nearest
  # the target try one to three delay buffers ahead of the leaf, as the bank
  # pins do. On the 1.0 GHz cluster the taps of SRAM 0 came 33.6 ps late or
  # 30 ps and more early, and its leaf read 38.9 ps late at sign-off.
  set candidates [lmap item $candidates {concat $item [list {}]}]
  if {[llength $candidates] > 0 && [tcl::mathfunc::min {*}[lmap item $candidates \
      {expr {abs([lindex $item 0] - $target)}}]] > $flow(clock_leaf_tolerance)} {
    set early [lsort -real -decreasing -index 0 [lmap item $candidates {
      expr {[lindex $item 0] < $target ? $item : [continue]}
    }]]
    foreach item [lrange $early 0 7] {
      lassign $item arrival area net buffer driver_size
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
      $leaf swapMaster [[ord::get_db] findMaster $buffer]
      set driver [[$net getFirstOutput] getInst]
      set driver_master [[$driver getMaster] getName]
      $driver swapMaster [[ord::get_db] findMaster $driver_size]
      foreach master $flow(sram_clock_delays) {
        set masters {}
        for {set stages 1} {$stages <= $flow(bank_clock_delay_stages)} {incr stages} {
          lappend masters $master
          set insts [delay_chain $block [$leaf findITerm A] $net ${name}_delay $masters]
          estimate_parasitics -placement
          set slew [tcl::mathfunc::max {*}[lmap chain_net [concat [list $net $leaf_net] \
            [lmap inst $insts {[$inst findITerm Y] getNet}]] {net_slew $chain_net}]]
          if {$slew <= $clock_slew_aim} {
            lappend candidates [list [clock_arrival "[$sram getName]/[[[lindex $pins 0] getMTerm] getName]"] \
              [expr {$area + $stages * [master_area $master]}] $net $buffer $driver_size $masters]
          }
          remove_delay_chain [$leaf findITerm A] $net $insts
        }
      }
      $driver swapMaster [[ord::get_db] findMaster $driver_master]
    }
  }
  set best [pick_candidate $candidates $target $flow(clock_leaf_tolerance)]
  if {$best eq ""} {
    error "cts: no net of [$sram_clock_net getName] within reach of [$sram getName] meets the slew aim"
  }
  lassign $best arrival area net buffer driver_size masters
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $net
  $leaf swapMaster [[ord::get_db] findMaster $buffer]
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne $driver_size} {
    puts "cts: [$driver getName] sized up to $driver_size for [$sram getName]"
    $driver swapMaster [[ord::get_db] findMaster $driver_size]
  }
  if {[llength $masters] > 0} {
    foreach inst [delay_chain $block [$leaf findITerm A] $net ${name}_delay $masters] {
      set_dont_touch [get_cells [$inst getName]]
    }
    puts "cts: [$sram getName] leaf behind [llength $masters] x [lindex $masters 0]"
  }
  set_dont_touch [get_cells $name]
  estimate_parasitics -placement
  puts [format "cts: %s clocked from %s by %s at %.1f ps, target %.1f ps, %d taps tried" \
    [$sram getName] [$net getName] $buffer $arrival $target [llength $taps]]
}
