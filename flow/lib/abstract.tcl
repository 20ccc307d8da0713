# Views of a level for the level above: LEF, pin order and one Liberty corner

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
set source_stage $::env(FLOW_SOURCE)
set routed [expr {$source_stage in {route eco recover}}]

# One corner a session. With several corners loaded, the fast view takes the
# slow clock-to-output and hides hold at the level above.
load_stage $out_dir/$source_stage.odb [list $corner]

# The model would count the driving cell into every arc, so the SDC is read
# without set_driving_cell
set sdc_in [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out_dir/abstract.$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# A routed stage brings the SPEF of its own extraction. It is read before the
# constraints, so that the register that the port budgets are measured from is
# chosen on extracted wires.
if {$routed} {
  set spef $out_dir/$source_stage.spef
  if {![file exists $spef]} {
    error "abstract: $spef is missing, the $source_stage stage writes it"
  }
  read_spef -corner $corner $spef
}
if {$source_stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
read_parasitics_model
if {$source_stage ne "place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${level}_$corner $out_dir/${level}_$corner.lib

# LEF and pin order, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

  # Signal pins by edge (south, east, north, west), then by position along the
  # edge, from the west end of a south or north edge and from the south end of
  # an east or west edge
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  set edge_rank {S 0 E 1 N 2 W 3}
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list S [expr {$y - $y0}] E [expr {$x1 - $x}] N [expr {$y1 - $y}] W [expr {$x - $x0}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        if {$edge in {S N}} {
          set position [ord::dbu_to_microns [expr {$x - $x0}]]
        } else {
          set position [ord::dbu_to_microns [expr {$y - $y0}]]
        }
        lappend pins [list [dict get $edge_rank $edge] $position $edge [[$box getTechLayer] getName] [$bterm getName]]
      }
    }
  }
  set pins [lsort -dictionary -index 4 $pins]
  set pins [lsort -real -index 1 $pins]
  set pins [lsort -integer -index 0 $pins]

  set pin_out [open $out_dir/$level.pins.txt w]
  puts $pin_out "# $level signal pins: edge, layer, position along the edge (um), name"
  foreach pin $pins {
    lassign $pin rank position edge layer name
    puts $pin_out [format "%s %-3s %9.3f %s" $edge $layer $position $name]
  }
  close $pin_out
  puts "abstract: [llength $pins] signal pin shapes in $level.pins.txt"
}
