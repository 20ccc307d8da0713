# Congestion of the cluster's strip at global route, cut by cut
#
# Wires are counted from the route guides that the route stage left in its
# database. The router's capacity and its usage with the reserve come from a
# new global route of the same placement with the route stage's settings,
# because the database keeps no capacity.

source [file join [file dirname [info script]] setup.tcl]

set database $out_dir/route.odb
set report_file $out_dir/route.cuts.rpt
if {![file exists $database]} {
  error "route cuts: no database $database"
}

set corners {slow fast}
load_stage $database $corners
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Strip
set die [$block getDieArea]
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flow(bank_master)} {
    continue
  }
  set bottom [[$inst getBBox] yMin]
  if {$strip_top eq "" || $bottom < $strip_top} {
    set strip_top $bottom
  }
}
if {$strip_top eq ""} {
  error "route cuts: no $flow(bank_master) instance in $database"
}

# Gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "route cuts: $database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
for {set i 0} {$i < $columns} {incr i} {
  set column_of([lindex $grid_x $i]) $i
}
set column_of([$die xMax]) $columns
for {set j 0} {$j < $rows} {incr j} {
  set row_of([lindex $grid_y $j]) $j
}
set row_of([$die yMax]) $rows
set bounds_x [concat $grid_x [$die xMax]]
set bounds_y [concat $grid_y [$die yMax]]

set strip_rows {}
for {set j 0} {$j < $rows} {incr j} {
  if {[lindex $grid_y $j] >= [$die yMin] && [lindex $grid_y $j] < $strip_top} {
    lappend strip_rows $j
  }
}
if {[llength $strip_rows] == 0} {
  error "route cuts: no gcell row under the banks"
}

# Edges that each net's guides cross, a net counted once an edge. Keys are
# layer,h,column,row for the edge east of a gcell and layer,v,column,row
# for the edge north of it.
proc guide_edges {edges_name} {
  upvar 1 $edges_name edges
  global block column_of row_of
  array unset edges
  set guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    array unset seen
    foreach guide [$net getGuides] {
      incr guides
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      foreach edge {xMin xMax yMin yMax} index {column_of column_of row_of row_of} {
        set coordinate [$box $edge]
        if {![info exists ${index}($coordinate)]} {
          error "route cuts: guide of [$net getName] on $layer leaves the gcell grid at $edge [microns $coordinate]"
        }
        set $edge [set ${index}($coordinate)]
      }
      for {set j $yMin} {$j < $yMax} {incr j} {
        for {set i $xMin} {$i < $xMax - 1} {incr i} {
          set seen($layer,h,$i,$j) 1
        }
      }
      for {set i $xMin} {$i < $xMax} {incr i} {
        for {set j $yMin} {$j < $yMax - 1} {incr j} {
          set seen($layer,v,$i,$j) 1
        }
      }
    }
    foreach key [array names seen] {
      incr edges($key)
    }
  }
  return $guides
}

proc wire_length {edges_name} {
  upvar 1 $edges_name edges
  global bounds_x bounds_y
  set length 0
  foreach key [array names edges] {
    lassign [split $key ,] layer direction i j
    if {$direction eq "h"} {
      set span [expr {([lindex $bounds_x $i+2] - [lindex $bounds_x $i]) / 2.0}]
    } else {
      set span [expr {([lindex $bounds_y $j+2] - [lindex $bounds_y $j]) / 2.0}]
    }
    set length [expr {$length + $edges($key) * $span}]
  }
  return [expr {$length / $::dbu}]
}

proc strip_crossings {edges_name layer i} {
  upvar 1 $edges_name edges
  set wires 0
  foreach j $::strip_rows {
    if {[info exists edges($layer,h,$i,$j)]} {
      incr wires $edges($layer,h,$i,$j)
    }
  }
  return $wires
}

# Saved guides
set saved_guides [guide_edges saved]
if {$saved_guides == 0} {
  error "route cuts: $database holds no route guides"
}
set saved_length [wire_length saved]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# Wires at each cut
set cuts {}
set busiest ""
set busiest_wires -1
set cut_layers {}
for {set i 0} {$i < $columns - 1} {incr i} {
  set total 0
  foreach layer $layers {
    set wires [strip_crossings saved $layer $i]
    set cut_wires($i,$layer) $wires
    incr total $wires
    if {$wires > 0 && $layer ni $cut_layers} {
      lappend cut_layers $layer
    }
  }
  set cut_wires($i) $total
  lappend cuts $i
  if {$total > $busiest_wires} {
    set busiest $i
    set busiest_wires $total
  }
}
if {$busiest_wires <= 0} {
  error "route cuts: no guide crosses the strip"
}
set cut_layers [lsort -command {apply {{a b} {
  expr {[lsearch $::layers $a] - [lsearch $::layers $b]}
}}} $cut_layers]

# Tracks across the strip
foreach name $cut_layers {
  set layer [$tech findLayer $name]
  set tracks($name) -
  if {[$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "route cuts: no tracks on $name"
  }
  set count 0
  foreach y [$track_grid getGridY] {
    if {$y >= [$die yMin] && $y < $strip_top} {
      incr count
    }
  }
  set tracks($name) $count
}

# Global route of the routed placement. Without its wires the router takes
# every net anew, as it did in the route stage; a first pass gives the
# second the slacks on global route estimates, as there.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
read_routed_constraints
global_route
estimate_parasitics -global_routing
global_route

set routed_guides [guide_edges routed]
if {$routed_guides == 0} {
  error "route cuts: the global route left no guides"
}
set routed_length [wire_length routed]

# Router capacity and usage with its reserve, at the busiest cut
set grid [$block getGCellGrid]
set capacity_total 0
foreach name $cut_layers {
  set layer [$tech findLayer $name]
  set capacity($name) 0
  set usage($name) 0
  foreach j $strip_rows {
    incr capacity($name) [expr {int([$grid getCapacity $layer $busiest $j])}]
    incr usage($name) [expr {int([$grid getUsage $layer $busiest $j])}]
  }
  incr capacity_total $capacity($name)
}
if {$capacity_total == 0} {
  error "route cuts: the router left no capacity in the gcell grid"
}

# Gcell edges over the adjusted capacity and over the track count. An edge's
# reserve is the new route's usage less its wires, and the saved guides'
# wires are judged with it too.
set over_adjusted 0
set over_adjusted_saved 0
set over_tracks 0
set over_tracks_saved 0
foreach name $layers {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set direction h
    set last_column [expr {$columns - 1}]
    set last_row $rows
  } else {
    set direction v
    set last_column $columns
    set last_row [expr {$rows - 1}]
  }
  for {set i 0} {$i < $last_column} {incr i} {
    for {set j 0} {$j < $last_row} {incr j} {
      set edge_capacity [$grid getCapacity $layer $i $j]
      set edge_usage [$grid getUsage $layer $i $j]
      set key $name,$direction,$i,$j
      set routed_wires [expr {[info exists routed($key)] ? $routed($key) : 0}]
      set saved_wires [expr {[info exists saved($key)] ? $saved($key) : 0}]
      if {$edge_usage > $edge_capacity} {
        incr over_adjusted
      }
      if {$edge_usage - $routed_wires + $saved_wires > $edge_capacity} {
        incr over_adjusted_saved
      }
      if {$routed_wires > $edge_capacity} {
        incr over_tracks
      }
      if {$saved_wires > $edge_capacity} {
        incr over_tracks_saved
      }
    }
  }
}

# Report
proc percent {part whole} {
  if {$whole == 0} {
    return -
  }
  return [format %.0f%% [expr {100.0 * $part / $whole}]]
}

set cut_x [lindex $grid_x $busiest+1]
set lines {}
lappend lines "Strip congestion at global route: route guide crossings of each vertical gcell cut under the banks, $level"
lappend lines "database     $database, $saved_guides guides"
lappend lines "strip        y [microns [$die yMin]] to [microns $strip_top] um, [llength $strip_rows] gcell rows"
lappend lines "cuts         [llength $cuts], x [microns [lindex $grid_x 1]] to [microns [lindex $grid_x end]] um"
lappend lines "router       $flow(signal_layers), adjustment 0.25, on the routed placement without its wires"
lappend lines ""
lappend lines "busiest cut  x [microns $cut_x] um"
lappend lines [format "%-6s %6s %7s %7s %8s %8s %9s %7s" layer wires tracks wires% routed usage capacity usage%]
set total_tracks 0
set total_routed 0
set total_usage 0
foreach name $cut_layers {
  set wires $cut_wires($busiest,$name)
  set routed_wires [strip_crossings routed $name $busiest]
  incr total_routed $routed_wires
  incr total_usage $usage($name)
  if {$tracks($name) ne "-"} {
    incr total_tracks $tracks($name)
  }
  lappend lines [format "%-6s %6d %7s %7s %8d %8d %9d %7s" $name $wires $tracks($name) \
    [percent $wires $tracks($name)] $routed_wires $usage($name) $capacity($name) \
    [percent $usage($name) $capacity($name)]]
}
lappend lines [format "%-6s %6d %7d %7s %8d %8d %9d %7s" total $busiest_wires $total_tracks \
  [percent $busiest_wires $total_tracks] $total_routed $total_usage $capacity_total \
  [percent $total_usage $capacity_total]]
lappend lines "wires: saved guides; routed, usage (wires and reserve), capacity: the new global route"
lappend lines ""
lappend lines [format "%-40s %8s %8s" "whole die" saved routed]
lappend lines [format "%-40s %8d %8d" "gcell edges over the adjusted capacity" $over_adjusted_saved $over_adjusted]
lappend lines [format "%-40s %8d %8d" "gcell edges over the track count" $over_tracks_saved $over_tracks]
lappend lines [format "%-40s %8.0f %8.0f" "global route wire length, um" $saved_length $routed_length]
lappend lines "wire length: gcell edges that each net crosses, centre to centre"
lappend lines ""
lappend lines [format "%-9s %s %6s" x_um [join [lmap name $cut_layers {format %5s $name}] " "] total]
foreach i $cuts {
  set counts [lmap name $cut_layers {format %5d $cut_wires($i,$name)}]
  lappend lines [format "%-9s %s %6d" [microns [lindex $grid_x $i+1]] [join $counts " "] $cut_wires($i)]
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file

set layer_summary [join [lmap name $cut_layers {
  format "%s %d/%s" $name $cut_wires($busiest,$name) $tracks($name)
}] ", "]
puts [format "route cuts: busiest cut x %s um, %d wires (%s), router usage %d of %d (%s), gcell edges over the adjusted capacity %d saved and %d routed, over the track count %d and %d, %.0f um of global route" \
  [microns $cut_x] $busiest_wires $layer_summary $total_usage $capacity_total \
  [percent $total_usage $capacity_total] $over_adjusted_saved $over_adjusted $over_tracks_saved $over_tracks $saved_length]
