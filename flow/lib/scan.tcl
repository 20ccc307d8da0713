# Scan flop swap and chain stitching, and the merge heads, on the database

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Synthesis maps every flop to DFFHQN, whose scan twin SDFH has the same drive
# and QN output. The two masters differ in pins, so the flop is rebuilt under
# its own name with its nets. Only the DFFASRHQN reset synchronizers stay.
proc swap_scan_flops {} {
  global flow
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $flow(scan_enable)]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to SDFH"

  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![regexp {^(SDFH|DFFASRHQN)} $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  if {[llength $left] > 0} {
    error "scan: flops without a scan twin: [join [lrange $left 0 9] {, }]"
  }
}

# Port that drives a net, found by walking back through buffers, inverters
# and clock gates. Clock domains and scan enables are traced this way.
proc net_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Output pin that drives a net, behind any buffers and inverters
proc source_iterm {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_root {inst} {
  return [net_root [[$inst findITerm CLK] getNet]]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Net from which a flop's leaf will hang: its clock net, back through buffers
# and inverters to a port or a clock gate
proc gate_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  return $net
}

# Place on a Hilbert curve through a square of 2^order cells a side, from the
# lower left corner to the lower right
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Curve positions of points over their bounding box, each axis scaled to
# the whole curve
proc hilbert_keys {points order} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set last [expr {(1 << $order) - 1}]
  return [lmap point $points {
    lassign $point x y
    hilbert_index [expr {int(($x - $x_min) * $last / $x_span)}] [expr {int(($y - $y_min) * $last / $y_span)}] $order
  }]
}

proc flop_distance {a b} {
  lassign [inst_center $a] a_x a_y
  lassign [inst_center $b] b_x b_y
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# Order of a clock domain's flops by predicted leaf
#
# The tree builder gives each clock gate a subtree of its own and clusters
# the sinks of one gate net by location, about 30 to a leaf. The flops of a
# gate net are therefore taken along a Hilbert curve over the bounding box of
# every sink on the net (clock gates and macros too), so that a run of
# neighbours on the chain mostly hangs from one leaf and the next leaf lies
# beside it.
#
# Where the net's sinks are sparse the curve jumps. In the cluster it went
# from the strip under bank 1 to a spare flop in the egress channel, 499 um in
# one hop, and that layout failed the scan shift check, which lost chain 16
# after 1,278 flops. The curve is therefore cut into runs at every step
# longer than jump (um), and the runs are joined nearest end first, each
# forwards or backwards, starting from the gate net that comes first along a
# coarse curve over the nets' centres.
proc leaf_order {flops jump} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [gate_net $flop] $flop
  }

  set centres {}
  set ordered {}
  dict for {net members} $groups {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [inst_center [$iterm getInst]]
      }
    }
    set keys [hilbert_keys [concat [lmap flop $members {inst_center $flop}] $sinks] 16]
    set keyed {}
    foreach flop $members key [lrange $keys 0 [expr {[llength $members] - 1}]] {
      lappend keyed [list $key $flop]
    }
    dict set ordered $net [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [inst_center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Runs
  set nets [dict keys $ordered]
  set keyed {}
  foreach net $nets key [hilbert_keys $centres 8] {
    lappend keyed [list $key $net]
  }
  set limit [ord::microns_to_dbu $jump]
  set runs {}
  foreach item [lsort -integer -index 0 $keyed] {
    set run {}
    foreach flop [dict get $ordered [lindex $item 1]] {
      if {[llength $run] > 0 && [flop_distance [lindex $run end] $flop] > $limit} {
        lappend runs $run
        set run {}
      }
      lappend run $flop
    }
    lappend runs $run
  }

  # Runs joined nearest end first
  set order [lindex $runs 0]
  set left [lrange $runs 1 end]
  while {[llength $left] > 0} {
    set tail [lindex $order end]
    set best {}
    for {set index 0} {$index < [llength $left]} {incr index} {
      set run [lindex $left $index]
      foreach reverse {0 1} end [list [lindex $run 0] [lindex $run end]] {
        set distance [flop_distance $tail $end]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $reverse]
        }
      }
    }
    lassign $best distance index reverse
    set run [lindex $left $index]
    lappend order {*}[expr {$reverse ? [lreverse $run] : $run}]
    set left [lreplace $left $index $index]
  }
  puts "scan: [llength $flops] flops on [llength $nets] gate nets in [llength $runs] runs"
  return $order
}

# Chains are cut in equal flop counts from the domain's leaf order and given
# to the scan ports of their clock in the order of the ports along the edge.
proc stitch_scan_chains {} {
  global flow
  set block [ord::get_db_block]

  set domains {}
  foreach flop [scan_flops] {
    dict lappend domains [clock_root $flop] $flop
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $flow(scan_chains) $domain]} {
      error "scan: [llength [dict get $domains $domain]] flops on clock '$domain', which has no chains"
    }
  }

  if {[info exists flow(block_chains)]} {
    dict for {name chains} $flow(block_chains) {
      connect_block_chains [$block findInst $name] $chains
    }
  }

  dict for {clock chains} $flow(scan_chains) {
    if {![dict exists $domains $clock]} {
      error "scan: no flops on $clock"
    }
    set sorted [leaf_order [dict get $domains $clock] $flow(scan_jump)]
    set ports [lsort -real -index 1 [lmap chain $chains {list $chain [port_x "scan_in\[$chain\]"]}]]
    set count [llength $chains]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      stitch_chain [lindex $ports $index 0] [lrange $sorted $first $last]
    }
  }
}

# Chains through a hardened block: scan_in[c] to the block's scan_in[j] and
# its scan_out[j] to scan_out[c], for the j-th chain listed for the block
proc connect_block_chains {inst chains} {
  set block [ord::get_db_block]
  foreach chain $chains index [lsearch -all $chains *] {
    set in_net [port_net "scan_in\[$chain\]"]
    set pin [$inst findITerm "scan_in\[$index\]"]
    if {[net_root [$pin getNet]] ne "scan_in\[$chain\]"} {
      $pin disconnect
      $pin connect $in_net
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [pin_net $inst "scan_out\[$index\]"]
    if {[source_iterm [$out getNet]] ne [$inst findITerm "scan_out\[$index\]"]} {
      set old [$out getNet]
      if {$old ne "NULL"} {
        $out disconnect
        remove_dead_drivers $old
      }
      $out connect $out_net
    }
  }
}

proc stitch_chain {chain flops} {
  global flow
  set block [ord::get_db_block]

  # A chain must not end on the first stage of a synchronizer: capture would
  # then read a value that is still settling.
  set last [lindex $flops end]
  if {[string match $flow(sync_first_stage) [$last getName]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      set flop [lindex $flops $index]
      if {![string match $flow(sync_first_stage) [$flop getName]]} {
        set flops [lreplace $flops $index $index]
        lappend flops $flop
        break
      }
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [pin_net $flop QN]
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_dead_drivers $old
  }
  $out connect $previous
  puts "scan: chain $chain has [llength $flops] flops"
}

# Tie cells left driving nothing once a scan output is taken from them
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

proc compare_location {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# Buffer tree for the scan enable
#
# Left to repair, the enable of several thousand flops becomes a daisy chain
# of slew buffers (seen at 600 ps). Here any buffers already on the net are
# taken out (placement leaves the net alone), the sinks are grouped by tiles that grow threefold a level, each
# group of at most max_fanout gets a buffer at its centre, and the buffers are
# grouped again until the port drives a handful of them.
proc build_fanout_tree {port tile max_fanout buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set root [port_net $port]
  while 1 {
    set buffers {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] == 0} {
      break
    }
    foreach inst $buffers {
      set out [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      foreach sink [$out getITerms] {
        $sink disconnect
        $sink connect $root
      }
      odb::dbNet_destroy $out
    }
  }
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  puts "scan: $port has [llength $loads] sinks"
  set size [expr {int($tile * $dbu)}]
  set level 0
  set count 0
  while {[llength $loads] > $max_fanout} {
    set groups {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [list [expr {$x / $size}] [expr {$y / $size}]] $iterm
    }
    set chunks {}
    dict for {key members} $groups {
      set members [lsort -command compare_location $members]
      for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
        lappend chunks [lrange $members $first [expr {$first + $max_fanout - 1}]]
      }
    }
    set next {}
    foreach members $chunks {
      if {[llength $members] == 1} {
        lappend next [lindex $members 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set inst [odb::dbInst_create $block $master "${port}_buffer_${level}_$count"]
      set net [odb::dbNet_create $block "${port}_${level}_$count"]
      incr count
      $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $inst setPlacementStatus PLACED
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      lappend next [$inst findITerm A]
    }
    set loads $next
    set size [expr {$size * 3}]
    incr level
  }
  global_connect
  puts "scan: $port drives $count buffers on $level levels"
}

# Merge heads
#
# The flops on a bank's record pins, reached directly or through buffers and
# inverters, with the buffers passed, the number of pins that reach a flop
# and the centre of those pins. Placement follows every buffer, while the
# floorplan check stops after depth_limit levels.
proc record_flops {bank pins {depth_limit ""}} {
  set flops {}
  set buffers {}
  set wires 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$bank getITerms] {
    if {![$iterm isOutputSignal] || ![string match $pins [[$iterm getMTerm] getName]]} {
      continue
    }
    set found 0
    set passed {}
    set nets [list [$iterm getNet]]
    for {set depth 0} {($depth_limit eq "" || $depth < $depth_limit) && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          set master [$inst getMaster]
          if {![$sink isInputSignal]} {
            continue
          }
          if {[$master isSequential] && [[$sink getMTerm] getName] eq "D"} {
            dict set flops $inst 1
            set found 1
          } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend passed $inst
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
    if {$found} {
      lappend buffers {*}$passed
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr wires
    }
  }
  if {$wires == 0} {
    return {}
  }
  return [list [dict keys $flops] $buffers $wires [expr {$sum_x / $wires}] [expr {$sum_y / $wires}]]
}

# Cells of the logic cone from nets, forward or backward, up to flops and
# macros
proc cone_cells {nets direction} {
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set insts {}
    if {$direction eq "forward"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
    } elseif {[$net getFirstOutput] ne "NULL"} {
      lappend insts [[$net getFirstOutput] getInst]
    }
    foreach inst $insts {
      set master [$inst getMaster]
      if {[dict exists $seen $inst] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set seen $inst 1
      foreach iterm [$inst getITerms] {
        if {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $seen
}

# The compare: the logic between the heads and the read selects
proc merge_compare {heads select} {
  set head_nets {}
  foreach inst $heads {
    lappend head_nets [[$inst getFirstOutput] getNet]
  }
  set select_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $select [$inst getName]]} {
      lappend select_nets [[$inst findITerm D] getNet]
    }
  }
  set behind [cone_cells $select_nets backward]
  set compare {}
  dict for {inst _} [cone_cells $head_nets forward] {
    if {[dict exists $behind $inst]} {
      dict set compare $inst 1
    }
  }
  return $compare
}

proc location_sum {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list $sum_x $sum_y]
}

proc compare_wires {heads compare} {
  set wires 0
  foreach inst $heads {
    foreach sink [[[$inst getFirstOutput] getNet] getITerms] {
      if {[dict exists $compare [$sink getInst]]} {
        incr wires
        break
      }
    }
  }
  return $wires
}

# The balance point lies between the centre of the record pins and the
# centre of the compare, weighted by the number of wires to each
proc balance_point {record_wires pin_x pin_y compare_wires compare_x compare_y} {
  set weight [expr {double($record_wires + $compare_wires)}]
  return [list [expr {round(($record_wires * $pin_x + $compare_wires * $compare_x) / $weight)}] \
    [expr {round(($record_wires * $pin_y + $compare_wires * $compare_y) / $weight)}]]
}
