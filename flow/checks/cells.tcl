# SLVT share, bank utilization and bank channels of a routed level

set level $::env(CHECK_LEVEL)
set slvt_limit 35.0
set channel_limit 12.0
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/$level/config.tcl

if {![file exists $::env(CHECK_DB)]} {
  puts "cells $level: FAIL, $::env(CHECK_DB) is missing"
  exit 1
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_MUTATE)]} {
  source $::env(CHECK_MUTATE)
}
set block [ord::get_db_block]
set failed 0

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc result {name pass text} {
  global failed level
  if {$pass} {
    puts "cells $level: $name pass, $text"
  } else {
    puts "cells $level: $name FAIL, $text"
    set failed 1
  }
}

# SLVT share of the standard cells, as the routed netlist holds them
set cells 0
set slvt 0
set counted_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set box [$inst getBBox]
  set counted_area [expr {$counted_area + [microns [$box dx]] * [microns [$box dy]]}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  result slvt_share 0 "no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  result slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d cells), at most %.0f%%" $share $slvt $cells $slvt_limit]
}

# Utilization of a bank: cells, taps and macros over the core
if {$level eq "agg_bank"} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $counted_area / $core_area}]
  result utilization [expr {abs($utilization - $flow(utilization)) <= $flow(utilization_tolerance)}] \
    [format "%.1f%% (%.0f of %.0f um2), %.0f%% within %.0f" \
      $utilization $counted_area $core_area $flow(utilization) $flow(utilization_tolerance)]
}

# Channels between neighbouring banks of the cluster
if {$level eq "agg_cluster"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "agg_bank"} {
      set box [$inst getBBox]
      lappend banks [list [microns [$box xMin]] [microns [$box xMax]] [$inst getName]]
    }
  }
  set banks [lsort -real -index 0 $banks]
  if {[llength $banks] != 4} {
    result channels 0 "[llength $banks] banks, expected 4"
  }
  foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set width [expr {[lindex $right 0] - [lindex $left 1]}]
    result channel [expr {$width >= 0 && $width <= $channel_limit}] \
      [format "%s to %s %.2f um, at most %.0f um" [lindex $left 2] [lindex $right 2] $width $channel_limit]
  }
}

if {$failed} {
  puts "cells $level: FAIL"
  exit 1
}
puts "cells $level: PASS"
