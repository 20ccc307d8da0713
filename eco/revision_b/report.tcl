# Mapping report: gates, spares, moved pins, spare supply by region and the
# slack of the changed paths

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# Box of the named registers of a region, in DBU, grown by a margin
proc region_box {pattern margin} {
  set box {}
  foreach inst [insts_matching $pattern] {
    lassign [$inst getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {$box eq ""} {
    error "eco: no register matches $pattern"
  }
  set grow [expr {int($margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

proc inside {box inst} {
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] x y
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set preferred_master {
  NAND2 NAND2x1_ASAP7_75t_R
  NOR2 NOR2x1_ASAP7_75t_R
  AOI22 AOI22x1_ASAP7_75t_R
  INV INVx2_ASAP7_75t_R
  BUF BUFx2_ASAP7_75t_R
  XNOR2 XNOR2x1_ASAP7_75t_R
  DFF SDFHx1_ASAP7_75t_R
}

# regions: {name register_pattern ...}. A gate belongs to the first region
# whose box holds the point it was wanted at.
proc write_mapping_report {file slack_before slack_estimate regions {spare_margin 10.0}} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "Revision B mapping of [$block getName]"
  puts $out ""
  puts $out "Gates ([llength $::patch_gates])"
  puts $out [format "%-26s %-6s %-16s %-22s %-18s %-8s %s" gate kind spare master "location (um)" "off (um)" inputs]
  set dbu [$block getDbUnitsPerMicron]
  set distances {}
  foreach gate $::patch_gates {
    lassign $gate net function spare master inputs x y
    set inst [$block findInst $spare]
    lassign [$inst getLocation] sx sy
    set off [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
    lappend distances $off
    puts $out [format "%-26s %-6s %-16s %-22s %-18s %-8.1f %s" $net $function $spare $master \
      "[um $sx], [um $sy]" $off [join [lmap input $inputs {bare_name $input}] " "]]
  }
  puts $out ""
  puts $out "Moved pins ([llength $::patch_moves])"
  puts $out [format "%-44s %-4s %-22s %s" instance pin "old net" "new net"]
  foreach move $::patch_moves {
    lassign $move inst pin old new
    puts $out [format "%-44s %-4s %-22s %s" $inst $pin [bare_name $old] $new]
  }

  puts $out ""
  puts $out "Spares by region: free spares within $spare_margin um of the region's registers, gates wanted there, and those"
  puts $out "whose spare lies more than $spare_margin um from the point it was wanted at (the spares to add there)"
  puts $out [format "%-8s %-22s %6s %7s %6s" region master free wanted short]
  set all_free [concat $::spare_pool [lmap gate $::patch_gates {$block findInst [lindex $gate 2]}]]
  set claimed {}
  foreach {region pattern} $regions {
    set box [region_box $pattern $spare_margin]
    lassign $box x0 y0 x1 y1
    set wanted [dict create]
    set far [dict create]
    foreach gate $::patch_gates {
      lassign $gate net function spare master inputs x y
      if {$net in $claimed || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      lappend claimed $net
      set preferred [dict get $::preferred_master $function]
      dict incr wanted $preferred
      lassign [[$block findInst $spare] getLocation] sx sy
      if {(abs($sx - $x) + abs($sy - $y)) / double($dbu) > $spare_margin} {
        dict incr far $preferred
      }
    }
    set free [dict create]
    foreach inst $all_free {
      if {[inside $box $inst]} {
        dict incr free [[$inst getMaster] getName]
      }
    }
    foreach master [lsort -unique [concat [dict keys $free] [dict keys $wanted]]] {
      set have [expr {[dict exists $free $master] ? [dict get $free $master] : 0}]
      set want [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
      set short [expr {[dict exists $far $master] ? [dict get $far $master] : 0}]
      puts $out [format "%-8s %-22s %6d %7d %6d" $region $master $have $want $short]
    }
  }
  puts $out ""
  puts $out "Distance from wanted point to spare: median [format %.1f [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]]] um, largest [format %.1f [tcl::mathfunc::max {*}$distances]] um"

  puts $out ""
  puts $out "Slack of the changed paths (ps): revision A extracted, and revision B with the new wires estimated"
  puts $out [format "%-8s %12s %12s %12s %12s" endpoints "setup A" "setup B est" "hold A" "hold B est"]
  foreach {group setup hold} $slack_before {group2 setup2 hold2} $slack_estimate {
    puts $out [format "%-8s %12s %12s %12s %12s" $group [slack_text $setup] [slack_text $setup2] [slack_text $hold] [slack_text $hold2]]
  }
  close $out
  puts "eco: mapping report in $file"
}
