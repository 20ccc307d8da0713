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

# Rows of one tile as {y x0 x1} in microns, clipped to the tile, lowest first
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
  return [lsort -real -index 0 $found]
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

# Grid points as {column row x y}, x and y in dbu: the middle of the middle row
# of every tile that holds rows
proc grid_points {tile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set points {}
  set row 0
  for {set y0 $core_y0} {$y0 < $core_y1} {set y0 [expr {$y0 + $tile}]} {
    set column 0
    for {set x0 $core_x0} {$x0 < $core_x1} {set x0 [expr {$x0 + $tile}]} {
      set rows [tile_rows $x0 $y0 [expr {$x0 + $tile}] [expr {$y0 + $tile}]]
      if {[llength $rows] > 0} {
        lassign [lindex $rows [expr {[llength $rows] / 2}]] row_y left right
        lappend points [list $column $row [expr {int(($left + $right) / 2 * $dbu)}] [expr {int($row_y * $dbu)}]]
      }
      incr column
    }
    incr row
  }
  return $points
}

# Cell area of the design in each tile, keyed by {column row}
proc tile_cell_area {tile} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set size [ord::microns_to_dbu $tile]
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $size}] [expr {($y - [$core yMin]) / $size}]]
    dict incr areas $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
  }
  return $areas
}

# Centre of the cells whose names match a pattern, in dbu
proc group_centre {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cells match $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Row levels for packing: y -> {orient site x0 x1 ...}, with the spans taken by
# fixed cells (taps) kept per level as they fill
proc read_row_levels {} {
  global spare_levels spare_taken
  set spare_levels {}
  set spare_taken {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $spare_levels $y]} {
      dict set spare_levels $y [list [$row getOrient] [[$row getSite] getWidth]]
    }
    set level [dict get $spare_levels $y]
    lappend level [$box xMin] [$box xMax]
    dict set spare_levels $y $level
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Site-aligned origin nearest to x for a span of the given width on one level,
# or {} where the level has no room
proc free_origin {y width x} {
  global spare_levels spare_taken
  set level [dict get $spare_levels $y]
  set site [lindex $level 1]
  set taken [expr {[dict exists $spare_taken $y] ? [lsort -integer -index 0 [dict get $spare_taken $y]] : {}}]
  set best {}
  foreach {row_x0 row_x1} [lrange $level 2 end] {
    set gaps {}
    set start $row_x0
    foreach span $taken {
      lassign $span taken_x0 taken_x1
      if {$taken_x1 <= $start || $taken_x0 >= $row_x1} {
        continue
      }
      lappend gaps [list $start $taken_x0]
      set start [expr {max($start, $taken_x1)}]
    }
    lappend gaps [list $start $row_x1]
    foreach gap $gaps {
      lassign $gap low high
      if {$high - $low < $width} {
        continue
      }
      set origin [expr {min(max($x - $width / 2, $low), $high - $width)}]
      set origin [expr {$row_x0 + (($origin - $row_x0) / $site) * $site}]
      if {$origin < $low} {
        incr origin $site
      }
      if {$origin + $width > $high} {
        continue
      }
      if {$best eq "" || abs($origin + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
        set best $origin
      }
    }
  }
  return $best
}

# A set is packed into three abutting rows as near the point as the rows
# allow, and stays FIRM from then on. Spare flops cannot take dont_touch,
# because the tree and hold repair rewire their pins. Left as PLACED, they were
# sized up by repair and moved up to 8 um by later legalization, which split
# their sets.
proc pack_set {cells x y} {
  global spare_levels spare_taken
  set lines {{} {} {}}
  set widths {0 0 0}
  foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset lines $line [concat [lindex $lines $line] $inst]
    lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
  }

  set levels [lsort -integer [dict keys $spare_levels]]
  set by_distance [lsort -integer -index 1 [lmap level $levels {list $level [expr {abs($level - $y)}]}]]
  set best {}
  set best_cost 0
  foreach candidate [lrange $by_distance 0 59] {
    set index [lsearch -exact $levels [lindex $candidate 0]]
    set band [lrange $levels [expr {$index - 1}] [expr {$index + 1}]]
    if {$index < 1 || [llength $band] != 3} {
      continue
    }
    set pitch [expr {[lindex $band 1] - [lindex $band 0]}]
    if {[lindex $band 2] - [lindex $band 1] != $pitch} {
      continue
    }
    set origins {}
    set cost [lindex $candidate 1]
    foreach level $band width $widths {
      set origin [free_origin $level $width $x]
      if {$origin eq ""} {
        break
      }
      lappend origins $origin
      set cost [expr {max($cost, abs($origin + $width / 2 - $x))}]
    }
    if {[llength $origins] == 3 && ($best eq "" || $cost < $best_cost)} {
      set best [list $band $origins]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "spares: no room for a set near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }

  lassign $best band origins
  foreach level $band origin $origins members $lines {
    set orient [lindex [dict get $spare_levels $level] 0]
    set place_x $origin
    foreach inst $members {
      $inst setOrient $orient
      $inst setLocation $place_x $level
      $inst setPlacementStatus FIRM
      incr place_x [[$inst getMaster] getWidth]
    }
    dict lappend spare_taken $level [list $origin $place_x]
  }
}

# One set with its tie cell. Gate inputs and flop data are tied low by the
# set's own tie cell. Flops take the given clock, or else the clock of the
# nearest flop, ahead of any clock gate, and the scan enable. They join a
# chain of their clock when the chains are stitched.
proc create_set {index x y {clock ""}} {
  global flow
  set block [ord::get_db_block]
  set prefix "spare_$index"
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set enable [port_net $flow(scan_enable)]
  set count 0
  dict for {cell number} $flow(spare_set) {
    set master [[ord::get_db] findMaster $cell]
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_$count]
      incr count
      lappend cells $inst
      if {[string match SDFH* $cell]} {
        if {$clock eq ""} {
          set clock [clock_root [nearest_flop $x $y]]
        }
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
      $inst setDoNotTouch true
    }
  }
  pack_set $cells $x $y
  return $cells
}

# Spare sets go in after global placement: one on every tile of the grid that
# holds rows, flow(spare_groups) more near the centre of each named group of
# cells, and, where these stay under the share aimed at, one more in each of
# the tiles with the most logic.
proc insert_spare_cells {} {
  global flow
  set set_area [master_area TIELOx1_ASAP7_75t_R]
  dict for {cell count} $flow(spare_set) {
    set set_area [expr {$set_area + $count * [master_area $cell]}]
  }
  set logic [logic_area]
  read_row_levels

  set index 0
  set points [grid_points $flow(spare_tile)]
  foreach point $points {
    lassign $point column row x y
    create_set $index $x $y
    incr index
  }
  set grid_sets $index

  if {[info exists flow(spare_groups)]} {
    foreach {pattern count} $flow(spare_groups) {
      lassign [group_centre $pattern] x y members
      for {set n 0} {$n < $count} {incr n} {
        create_set $index $x $y
        incr index
      }
      puts [format "spares: %d sets near (%.1f, %.1f) um, the centre of %d cells of %s" \
        $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $members $pattern]
    }
  }
  if {[info exists flow(spare_clock_groups)]} {
    foreach {pattern count clock} $flow(spare_clock_groups) {
      lassign [group_centre $pattern] x y members
      for {set n 0} {$n < $count} {incr n} {
        create_set $index $x $y $clock
        incr index
      }
      puts [format "spares: %d sets with flops on %s near (%.1f, %.1f) um, the centre of %d cells of %s" \
        $count $clock [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $members $pattern]
    }
  }
  set group_sets [expr {$index - $grid_sets}]

  # Share aimed at in the final layout, where repair and the clock tree have
  # grown the logic by flow(spare_growth)
  set final_logic [expr {$logic * $flow(spare_growth)}]
  set wanted [expr {int(round($flow(spare_share) * $final_logic / ((1.0 - $flow(spare_share)) * $set_area)))}]
  set areas [tile_cell_area $flow(spare_tile)]
  set busiest [lsort -integer -decreasing -index 1 [lmap point $points {
    list $point [expr {[dict exists $areas [lrange $point 0 1]] ? [dict get $areas [lrange $point 0 1]] : 0}]}]]
  foreach item [lrange $busiest 0 [expr {$wanted - $index - 1}]] {
    lassign [lindex $item 0] column row x y
    create_set $index $x $y
    incr index
  }

  global_connect
  set placed [expr {$index * $set_area}]
  puts [format "spares: %d sets (%d on the %.1f um grid, %d in groups, %d in the busiest tiles), %.1f um2" \
    $index $grid_sets $flow(spare_tile) $group_sets [expr {$index - $grid_sets - $group_sets}] $placed]
  puts [format "spares: %.2f%% of the logic area now, %.2f%% of %.0f um2 expected at the end" \
    [expr {100.0 * $placed / ($logic + $placed)}] [expr {100.0 * $placed / ($final_logic + $placed)}] $final_logic]
}
