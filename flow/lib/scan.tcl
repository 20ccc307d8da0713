# Scan flop swap and chain stitching, on the database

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

# Order of one chain: up the west half of its stripe and down the east half,
# snaking across bands, so that it starts and ends at the south pins.
proc chain_order {flops band} {
  set xs [lsort -integer [lmap flop $flops {lindex [inst_center $flop] 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set row [expr {$y / $band}]
    if {$x < $split} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend up [list $row $key $flop]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend down [list $row $key $flop]
    }
  }
  set up [lsort -integer -index 1 $up]
  set up [lsort -integer -index 0 $up]
  set down [lsort -integer -index 1 $down]
  set down [lsort -integer -decreasing -index 0 $down]
  return [lmap item [concat $up $down] {lindex $item 2}]
}

# Chains are cut from stripes of equal flop count, west to east, and given to
# the scan ports of their clock in the order of the ports along the edge.
proc stitch_scan_chains {} {
  global flow
  set block [ord::get_db_block]
  set band [expr {[$block getDbUnitsPerMicron] * 5}]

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
    set flops [dict get $domains $clock]
    set sorted [lsort -integer -index 0 [lmap flop $flops {list [lindex [inst_center $flop] 0] $flop}]]
    set ports [lsort -real -index 1 [lmap chain $chains {list $chain [port_x "scan_in\[$chain\]"]}]]
    set count [llength $chains]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set members [lmap item [lrange $sorted $first $last] {lindex $item 1}]
      set chain [lindex $ports $index 0]
      stitch_chain $chain [chain_order $members $band]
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
