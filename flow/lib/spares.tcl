# Spare cell sets for metal-only changes

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Rows of one tile as {y x0 x1} in microns, clipped to the tile
proc tile_rows {x0 y0 x1 y1} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y0 [ord::dbu_to_microns [$box yMin]]
    set row_y1 [ord::dbu_to_microns [$box yMax]]
    if {$row_y0 < $y0 || $row_y1 > $y1} {
      continue
    }
    set left [expr {max($x0, [ord::dbu_to_microns [$box xMin]])}]
    set right [expr {min($x1, [ord::dbu_to_microns [$box xMax]])}]
    if {$right - $left > 2.0} {
      lappend found [list $row_y0 $left $right]
    }
  }
  return $found
}

# Nearest flop of the design, for the clock net of a spare flop
proc nearest_flop {x y} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Spare sets stand on the 30 um grid, in every tile that holds rows, each at
# the middle of the tile's middle row. A tile takes as many copies of the set as
# bring the total to the target share of the logic area, and at least one.
# Gate inputs and flop data are tied low by the tile's own tie cell. Flops take
# the clock of the nearest flop, ahead of any clock gate, and the scan enable,
# so the tree builder hangs them on leaves of the free-running clock. They join
# a chain when the chains are stitched.
proc insert_spare_cells {} {
  global flow
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set set_area 0.0
  dict for {cell count} $flow(spare_set) {
    set set_area [expr {$set_area + $count * [master_area $cell]}]
  }

  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set tile $flow(spare_tile)
  set points {}
  for {set y0 $core_y0} {$y0 < $core_y1} {set y0 [expr {$y0 + $tile}]} {
    for {set x0 $core_x0} {$x0 < $core_x1} {set x0 [expr {$x0 + $tile}]} {
      set rows [tile_rows $x0 $y0 [expr {$x0 + $tile}] [expr {$y0 + $tile}]]
      if {[llength $rows] > 0} {
        lassign [lindex $rows [expr {[llength $rows] / 2}]] row_y left right
        lappend points [list [expr {int(($left + $right) / 2 * $dbu)}] [expr {int($row_y * $dbu)}]]
      }
    }
  }
  set logic [logic_area]
  set copies [expr {max(1, int(round($flow(spare_share) * $logic / ($set_area + [master_area TIELOx1_ASAP7_75t_R]) / [llength $points])))}]

  set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
  set enable [port_net $flow(scan_enable)]
  set placed 0.0
  foreach point $points index [lsearch -all $points *] {
    lassign $point x y
    set prefix "spare_$index"
    set tie [odb::dbInst_create $block $tie_low ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]

    set count 0
    for {set copy 0} {$copy < $copies} {incr copy} {
      dict for {cell number} $flow(spare_set) {
        set master [[ord::get_db] findMaster $cell]
        for {set n 0} {$n < $number} {incr n} {
          set inst [odb::dbInst_create $block $master ${prefix}_$count]
          incr count
          lappend cells $inst
          if {[string match SDFH* $cell]} {
            set clock [clock_root [nearest_flop $x $y]]
            [$inst findITerm CLK] connect [port_net $clock]
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $enable
            continue
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
    }

    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch true
      }
      set placed [expr {$placed + [master_area [[$inst getMaster] getName]]}]
    }
  }
  global_connect
  puts [format "spares: %d tiles with %d sets each, %.1f um2, %.2f%% of the logic area" \
    [llength $points] $copies $placed [expr {100.0 * $placed / $logic}]]
}
