# Floorplan and scan check of a placed level against the flow settings

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(FLOW_LEVEL)
source $flow_root/flow/$level/config.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
source $flow_root/flow/lib/scan.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failed 0

proc result {rule faults {note ""}} {
  global failed
  if {[llength $faults] == 0} {
    puts "floorplan check: $rule pass $note"
    return
  }
  set failed 1
  puts "floorplan check: $rule FAIL [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core, without fill and decap
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set area [expr {$area + [box_area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $area / [box_area $core]}]
set faults {}
if {abs($utilization - $flow(utilization)) > $flow(utilization_tolerance)} {
  lappend faults [format "utilization %.1f%%, target %.1f%% within %.1f" \
    $utilization $flow(utilization) $flow(utilization_tolerance)]
}
result utilization $faults [format "(%.1f%% of %.0f um2)" $utilization [box_area $core]]

# Keep-outs: no cell within the halo of a macro, and no row piece narrower
# than the tap reach
set halo [ord::microns_to_dbu $flow(macro_halo)]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend faults "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < $flow(min_row_width)} {
    lappend faults [format "row %s is %.2f um wide" [$row getName] [microns [$box dx]]]
  }
}
result keepouts $faults

# Pin sides
proc edge_of {box} {
  global die
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] \
    right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set best $side
      set least $distance
    }
  }
  return $best
}

set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $flow(pin_sides) {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin shape"
    continue
  }
  set side [edge_of [$bterm getBBox]]
  if {$wanted eq ""} {
    lappend faults "$name has no side in the settings"
  } elseif {$side ne $wanted} {
    lappend faults "$name is on the $side edge, not $wanted"
  }
}
result pin_sides $faults

# Macro orientation: an allowed orientation, and the pin edge facing a
# channel of rows at least as wide as the tap reach
proc pin_edge {macro} {
  set box [$macro getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {($sum_x / $count - [$box xMin]) / [$box dx]}]
  set y [expr {($sum_y / $count - [$box yMin]) / [$box dy]}]
  set distances [list left $x right [expr {1 - $x}] bottom $y top [expr {1 - $y}]]
  set best ""
  set least 2
  foreach {side distance} $distances {
    if {$distance < $least} {
      set best $side
      set least $distance
    }
  }
  return $best
}

set reach [ord::microns_to_dbu $flow(min_row_width)]
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni $flow(macro_orients)} {
    lappend faults "$name is $orient, allowed are $flow(macro_orients)"
  }
  set box [$macro getBBox]
  set side [pin_edge $macro]
  switch $side {
    left   {set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
    right  {set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
    bottom {set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
    top    {set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
  }
  lassign $front x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend faults "$name ($orient) has its pins on the $side edge, facing the core edge"
    continue
  }
  foreach other $macros {
    set b [$other getBBox]
    if {$other ne $macro && [$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      lappend faults "$name ($orient) has its pins on the $side edge, facing [$other getName]"
    }
  }
}
result macro_orientation $faults

# Scan chains
#
# Each chain is traced from its scan_in port through buffers to SI pins and
# QN nets until its scan_out port. A hardened block on the way is passed from
# its scan_in pin to the scan_out pin of the same index, and is checked at its
# own level.
proc scan_targets {net} {
  set targets {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          lappend targets [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
          lappend targets [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend targets [list block $inst $index]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set out [[$inst getFirstOutput] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  return $targets
}

set on_chain {}
set faults {}
set non_scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr non_scan
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend faults "[$inst getName] ($master) is not a scan flop"
  }
}
if {$non_scan != $flow(reset_sync_flops)} {
  lappend faults "$non_scan reset synchronizer flops, expected $flow(reset_sync_flops)"
}

# Chains that only pass through hardened blocks carry no flop of this level,
# and enter each block at the pin of their place in its list.
set traced $flow(scan_chains)
set block_pins {}
if {[info exists flow(block_chains)]} {
  dict set traced {} [concat {*}[dict values $flow(block_chains)]]
  dict for {name chains} $flow(block_chains) {
    foreach chain $chains index [lsearch -all $chains *] {
      dict set block_pins $chain [list $name $index]
    }
  }
}
dict for {clock chains} $traced {
  foreach chain $chains {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
      lappend faults "chain $chain has no scan_in port"
      continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    set ended ""
    while {$ended eq ""} {
      set targets [scan_targets $net]
      if {[llength $targets] == 0} {
        set ended "broken"
        lappend faults "chain $chain stops after $length flops"
        break
      }
      if {[llength $targets] > 1} {
        set ended "broken"
        lappend faults "chain $chain forks to [llength $targets] scan inputs after $length flops"
        break
      }
      set target [lindex $targets 0]
      switch [lindex $target 0] {
        port {
          set ended [lindex $target 1]
        }
        block {
          lassign $target kind inst index
          if {![dict exists $block_pins $chain] || [dict get $block_pins $chain] ne [list [$inst getName] $index]} {
            lappend faults "chain $chain enters [$inst getName] at scan_in\[$index\]"
          }
          set net [[$inst findITerm "scan_out\[$index\]"] getNet]
          if {$net eq "NULL"} {
            set ended "broken"
            lappend faults "chain $chain stops in [$inst getName]"
          }
          set last ""
        }
        flop {
          set flop [lindex $target 1]
          if {[dict exists $on_chain [$flop getName]]} {
            set ended "broken"
            lappend faults "chain $chain meets [$flop getName] a second time"
            break
          }
          dict set on_chain [$flop getName] $chain
          set domain [clock_root $flop]
          if {$domain ne $clock} {
            lappend faults "chain $chain of $clock holds [$flop getName] on '$domain'"
          }
          if {[net_root [[$flop findITerm SE] getNet]] ne $flow(scan_enable)} {
            lappend faults "[$flop getName] has its SE off $flow(scan_enable)"
          }
          set last $flop
          incr length
          set net [[$flop findITerm QN] getNet]
          if {$net eq "NULL"} {
            set ended "broken"
            lappend faults "chain $chain stops at [$flop getName]"
          }
        }
      }
    }
    if {$ended ne "broken" && $ended ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at $ended"
    }
    if {$last ne "" && [string match $flow(sync_first_stage) [$last getName]]} {
      lappend faults "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
  }
}
set missing 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {$missing < 5} {
      lappend faults "[$inst getName] is on no chain"
    }
    incr missing
  }
}
if {$missing > 5} {
  lappend faults "[expr {$missing - 5}] more flops on no chain"
}
result scan_chains $faults "([dict size $on_chain] flops on [llength [concat {*}[dict values $traced]]] chains)"

# Routing layers: no pin, grid shape or wire above the level's top layers
proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set top [layer_level $flow(top_layer)]
set top_supply [layer_level $flow(top_supply_layer)]
set faults {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
          lappend faults "supply wire of [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
}
if {[catch {$block getMaxRoutingLayer} max_layer]} {
  set max_layer 0
}
if {$max_layer > 0 && $max_layer != $top} {
  lappend faults "signal routing allowed up to level $max_layer, not $flow(top_layer)"
}
result routing_layers $faults

# Spares: a full set in every tile of the spare grid that holds rows
set faults {}
set tile [ord::microns_to_dbu $flow(spare_tile)]
set tiles {}
foreach inst $cells {
  if {![regexp {^spare_\d+_} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict set tiles $key [[$inst getMaster] getName] [expr {[dict exists $tiles $key] && [dict exists [dict get $tiles $key] [[$inst getMaster] getName]] ? [dict get $tiles $key [[$inst getMaster] getName]] + 1 : 1}]
}
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set rows_up [expr {([$core dy] + $tile - 1) / $tile}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows_up} {incr row} {
    set x0 [expr {[$core xMin] + $column * $tile}]
    set y0 [expr {[$core yMin] + $row * $tile}]
    set x1 [expr {min($x0 + $tile, [$core xMax])}]
    set y1 [expr {min($y0 + $tile, [$core yMax])}]
    set row_area 0.0
    foreach site_row [$block getRows] {
      set box [$site_row getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set row_area [expr {$row_area + [microns $dx] * [microns $dy]}]
      }
    }
    # Tiles cut to a sliver at the core edge or under macros count only
    # when a quarter of them is rows.
    if {$row_area < 0.25 * [microns $tile] * [microns $tile]} {
      continue
    }
    set key [list $column $row]
    dict for {cell count} $flow(spare_set) {
      set have [expr {[dict exists $tiles $key] && [dict exists [dict get $tiles $key] $cell] ? [dict get $tiles $key $cell] : 0}]
      if {$have < $count} {
        lappend faults "tile $column,$row has $have of $count $cell"
      }
    }
  }
}
result spares $faults

if {$failed} {
  puts "floorplan check: FAILED"
  exit 1
}
puts "floorplan check: passed"
