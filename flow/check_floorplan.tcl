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

# Outline rules
#
# Each rule runs only where the level sets what it needs, and says so when it
# is skipped.
proc needs {rule names} {
  global flow level
  set missing {}
  foreach name $names {
    if {![info exists flow($name)]} {
      lappend missing flow($name)
    }
  }
  if {[llength $missing] > 0} {
    puts "floorplan check: $rule skipped, $level sets no [join $missing {, }]"
    return 0
  }
  return 1
}

proc wanted_side {name} {
  global flow
  foreach {pattern side} $flow(pin_sides) {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

proc lmin {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc lmax {values} {
  return [tcl::mathfunc::max {*}$values]
}

proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Ratio band and area
if {[needs outline_ratio {outline_ratio outline_max_area}]} {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$width / $height}]
  set die_area [expr {$width * $height}]
  lassign $flow(outline_ratio) ratio_low ratio_high
  set faults {}
  if {$width <= $height} {
    lappend faults [format "die %.2f x %.2f um has its long side north-south" $width $height]
  }
  if {$ratio < $ratio_low || $ratio > $ratio_high} {
    lappend faults [format "ratio %.2f:1, band %.2f to %.2f" $ratio $ratio_low $ratio_high]
  }
  if {$die_area > $flow(outline_max_area)} {
    lappend faults [format "die area %.0f um2, limit %.0f um2" $die_area $flow(outline_max_area)]
  }
  result outline_ratio $faults [format "(%.2f x %.2f um, %.2f:1, %.0f um2)" $width $height $ratio $die_area]
}

# Strip, banks and egress column as placed
set banks {}
if {[info exists flow(bank_master)]} {
  set banks [insts_of $flow(bank_master)]
}
set srams {}
if {[info exists flow(egress_master)]} {
  set srams [insts_of $flow(egress_master)]
}
if {[llength $banks] > 0} {
  set bank_south [lmin [lmap bank $banks {[$bank getBBox] yMin}]]
  set bank_east [lmax [lmap bank $banks {[$bank getBBox] xMax}]]
}
if {[llength $srams] > 0} {
  set column_x0 [lmin [lmap sram $srams {[$sram getBBox] xMin}]]
  set column_x1 [lmax [lmap sram $srams {[$sram getBBox] xMax}]]
  set column_y0 [lmin [lmap sram $srams {[$sram getBBox] yMin}]]
  set column_y1 [lmax [lmap sram $srams {[$sram getBBox] yMax}]]
}

# South pins at their listed places, within 1 nm on the same layer
if {[needs south_pins {south_pins pin_sides}]} {
  set faults {}
  set listed {}
  set dbu [$tech getDbUnitsPerMicron]
  if {[catch {open $flow(south_pins)} channel]} {
    lappend faults "cannot read $flow(south_pins)"
  } else {
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
      if {![regexp {^S\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(\S+)\s*$} $line -> layer position name]} {
        lappend faults "line $number of [file tail $flow(south_pins)] is not a south pin: $line"
        continue
      }
      dict set listed $name 1
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend faults "$name is listed but has no pin"
        continue
      }
      set box [$bterm getBBox]
      set side [edge_of $box]
      set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
      if {$side ne "bottom"} {
        lappend faults "$name is on the $side edge"
      } elseif {[$pin_layer getName] ne $layer} {
        lappend faults "$name is on [$pin_layer getName], listed on $layer"
      } elseif {abs($centre - $position * $dbu) > $dbu / 1000.0} {
        lappend faults [format "%s at %.3f um, listed at %.3f um" $name [expr {$centre / $dbu}] $position]
      }
    }
    close $channel
    if {[dict size $listed] == 0} {
      lappend faults "[file tail $flow(south_pins)] lists no pin"
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && [wanted_side $name] eq "bottom" && ![dict exists $listed $name]} {
      lappend faults "$name is a south pin missing from [file tail $flow(south_pins)]"
    }
  }
  result south_pins $faults "([dict size $listed] pins)"
}

# Ingest pins on the west edge within the strip, and the window not full.
# A pin takes flow(pin_min_tracks) tracks of its layer.
if {[needs ingest_window {ingest_pins ingest_max_occupancy pin_min_tracks bank_master macro_halo}]} {
  set faults {}
  set note ""
  if {[llength $banks] == 0} {
    lappend faults "no placed $flow(bank_master) marks the strip"
  } else {
    set strip_top [expr {$bank_south - [ord::microns_to_dbu $flow(macro_halo)]}]
    set layer_pins {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $flow(ingest_pins) $name] || [llength [$bterm getBPins]] == 0} {
        continue
      }
      set box [$bterm getBBox]
      set side [edge_of $box]
      if {$side ne "left"} {
        lappend faults "$name is on the $side edge, not left"
      } elseif {[$box yMax] > $strip_top || [$box yMin] < [$die yMin]} {
        lappend faults [format "%s at y %.3f um, above the strip top at %.3f um" \
          $name [microns [$box yMin]] [microns $strip_top]]
      }
      dict incr layer_pins [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    }
    if {[dict size $layer_pins] == 0} {
      lappend faults "no pin matches $flow(ingest_pins)"
    } else {
      set taken 0.0
      dict for {layer_name count} $layer_pins {
        set pitch [microns [[$tech findLayer $layer_name] getPitch]]
        set taken [expr {$taken + $count * $flow(pin_min_tracks) * $pitch}]
      }
      set window [microns [expr {$strip_top - [$die yMin]}]]
      set occupancy [expr {100.0 * $taken / ($window * [dict size $layer_pins])}]
      set pins [tcl::mathop::+ {*}[dict values $layer_pins]]
      set note [format "(%d pins on %s, %.0f%% of %.2f um)" $pins [join [lsort [dict keys $layer_pins]] {, }] $occupancy $window]
      if {$occupancy > $flow(ingest_max_occupancy)} {
        set faults [linsert $faults 0 [format "ingest window %.0f%% full, limit %.0f%%" $occupancy $flow(ingest_max_occupancy)]]
      }
    }
  }
  result ingest_window $faults $note
}

# Egress pins on the east edge within the column's height
if {[needs egress_window {egress_pins egress_master}]} {
  set faults {}
  set count 0
  if {[llength $srams] == 0} {
    lappend faults "no placed $flow(egress_master) marks the column"
  } else {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $flow(egress_pins) $name] || [llength [$bterm getBPins]] == 0} {
        continue
      }
      incr count
      set box [$bterm getBBox]
      set side [edge_of $box]
      if {$side ne "right"} {
        lappend faults "$name is on the $side edge, not right"
      } elseif {[$box yMin] < $column_y0 || [$box yMax] > $column_y1} {
        lappend faults [format "%s at y %.3f um, outside the column's %.3f to %.3f um" \
          $name [microns [$box yMin]] [microns $column_y0] [microns $column_y1]]
      }
    }
    if {$count == 0} {
      lappend faults "no pin matches $flow(egress_pins)"
    }
  }
  result egress_window $faults "($count pins)"
}

# Egress column: one x east of the banks, pins east, highest index at the foot
if {[needs egress_column {egress_master egress_orient egress_index bank_master}]} {
  set faults {}
  if {[llength $srams] == 0} {
    lappend faults "no placed $flow(egress_master)"
  }
  set indexed {}
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    if {![regexp $flow(egress_index) $name -> index]} {
      lappend faults "$name has no index in its name"
      continue
    }
    lappend indexed [list $index $sram]
    if {[$box xMin] != $column_x0} {
      lappend faults [format "%s at x %.3f um, out of the column at %.3f um" \
        $name [microns [$box xMin]] [microns $column_x0]]
    }
    if {[llength $banks] > 0 && [$box xMin] < $bank_east} {
      lappend faults [format "%s at x %.3f um, west of the banks' east edge at %.3f um" \
        $name [microns [$box xMin]] [microns $bank_east]]
    }
    if {[$sram getOrient] ne $flow(egress_orient)} {
      lappend faults "$name is [$sram getOrient], not $flow(egress_orient)"
    }
    set side [pin_edge $sram]
    if {$side ne "right"} {
      lappend faults "$name has its pins on the $side edge, not facing east"
    }
  }
  set indexed [lsort -integer -index 0 $indexed]
  foreach upper [lrange $indexed 0 end-1] lower [lrange $indexed 1 end] {
    set upper_box [[lindex $upper 1] getBBox]
    set lower_box [[lindex $lower 1] getBBox]
    if {[$lower_box yMin] >= [$upper_box yMin]} {
      lappend faults "[[lindex $lower 1] getName] is not below [[lindex $upper 1] getName]"
    }
  }
  foreach sram $srams {
    set box [$sram getBBox]
    foreach other [lrange $srams [expr {[lsearch $srams $sram] + 1}] end] {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "[$sram getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $indexed] > 0 && [llength $banks] > 0} {
    set foot [lindex $indexed end 1]
    if {[[$foot getBBox] yMin] != $bank_south} {
      lappend faults [format "foot %s at y %.3f um, the banks' south edge at %.3f um" \
        [$foot getName] [microns [[$foot getBBox] yMin]] [microns $bank_south]]
    }
  }
  if {[llength $banks] == 0} {
    lappend faults "no placed $flow(bank_master)"
  }
  result egress_column $faults "([llength $srams] $flow(egress_master))"
}

# Channel of rows east of the column, over its whole height
if {[needs egress_channel {egress_master min_row_width}]} {
  set faults {}
  set note ""
  if {[llength $srams] == 0} {
    lappend faults "no placed $flow(egress_master)"
  } else {
    set spans {}
    set narrow {}
    set narrowest ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $column_x1 || [$box yMax] <= $column_y0 || [$box yMin] >= $column_y1} {
        continue
      }
      set width [microns [$box dx]]
      if {$narrowest eq "" || $width < $narrowest} {
        set narrowest $width
      }
      if {$width < $flow(min_row_width)} {
        lappend narrow [format "channel row %s is %.2f um wide" [$row getName] $width]
      } else {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
    set reached $column_y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reached} {
        lappend faults [format "no channel rows from y %.3f to %.3f um" [microns $reached] [microns $low]]
      }
      set reached [expr {max($reached, $high)}]
    }
    if {$reached < $column_y1} {
      lappend faults [format "no channel rows from y %.3f to %.3f um" [microns $reached] [microns $column_y1]]
    }
    lappend faults {*}$narrow
    if {$narrowest ne ""} {
      set note [format "(rows %.2f um wide beside %.3f to %.3f um)" $narrowest [microns $column_y0] [microns $column_y1]]
    }
  }
  result egress_channel $faults $note
}

# No rows above the column, over it or east of it
if {[needs column_rows {egress_master}]} {
  set faults {}
  set above 0
  if {[llength $srams] == 0} {
    lappend faults "no placed $flow(egress_master)"
  } else {
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $column_y1 && [$box xMax] > $column_x0} {
        incr above
        if {$above <= 5} {
          lappend faults [format "row %s at y %.3f um, above the column top at %.3f um" \
            [$row getName] [microns [$box yMin]] [microns $column_y1]]
        }
      }
    }
    if {$above > 5} {
      lappend faults "[expr {$above - 5}] more rows above the column"
    }
  }
  result column_rows $faults
}

# Merge heads: the flops on each bank's record pins, reached directly or
# through buffers, centred within flow(merge_head_reach) of their balance
# point. The point is found again here from the placed cells, in the same way
# as placement finds it: the centre of the record pins and the centre of the
# compare, weighted by the wires to each. The compare is the logic between
# the heads and the read selects (flow(merge_select)).
if {[needs merge_heads {merge_banks record_pins merge_select merge_head_reach}]} {
  set faults {}
  set distances {}

  # Heads of each bank
  set groups {}
  set all_heads {}
  foreach name $flow(merge_banks) {
    set bank [$block findInst $name]
    if {$bank eq "NULL"} {
      lappend faults "no instance $name"
      continue
    }
    set group [record_flops $bank $flow(record_pins) 8]
    if {[llength $group] == 0} {
      lappend faults "$name has no flop on its $flow(record_pins) pins"
      continue
    }
    dict set groups $name $group
    lappend all_heads {*}[lindex $group 0]
  }

  # Compare
  set compare [merge_compare $all_heads $flow(merge_select)]
  if {[dict size $groups] > 0 && [dict size $compare] == 0} {
    lappend faults "no logic between the heads and $flow(merge_select)"
  }

  # Distance from the balance point
  if {[dict size $compare] > 0} {
    lassign [location_sum [dict keys $compare]] sum_x sum_y
    set compare_x [expr {double($sum_x) / [dict size $compare]}]
    set compare_y [expr {double($sum_y) / [dict size $compare]}]
    dict for {name group} $groups {
      lassign $group heads buffers record_wires pin_x pin_y
      set compare_wires [compare_wires $heads $compare]
      lassign [balance_point $record_wires $pin_x $pin_y $compare_wires $compare_x $compare_y] point_x point_y
      set point_x [microns $point_x]
      set point_y [microns $point_y]
      lassign [location_sum $heads] sum_x sum_y
      set x [microns [expr {round(double($sum_x) / [llength $heads])}]]
      set y [microns [expr {round(double($sum_y) / [llength $heads])}]]
      set distance [expr {hypot($x - $point_x, $y - $point_y)}]
      lappend distances [format "%s %.1f" $name $distance]
      if {$distance > $flow(merge_head_reach)} {
        lappend faults [format "%s heads (%d flops) at %.1f, %.1f um, %.1f um from their point at %.1f, %.1f um, limit %.1f um" \
          $name [llength $heads] $x $y $distance $point_x $point_y $flow(merge_head_reach)]
      }
    }
  }
  result merge_heads $faults "(um from the balance point: [join $distances {, }])"
}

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
