# Floorplan: rows, tracks, macros, pins, taps and the scan flop swap

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl

load_netlist {slow}
read_constraints $::env(FLOW_SDC)
read_parasitics_model

# Rows and tracks
set sites [core_sites]
puts [format "floorplan: %.0f um2 of scan cells, %.0f um2 of macros, %d sites" \
  [scan_cell_area] [macro_area] $sites]
initialize_floorplan -rows $flow(rows) -sites $sites \
  -core_space $flow(core_space) -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Pins of a released layout, one a line: edge (S, N, W or E), layer,
# position along the edge from the southwest corner (um) and port name. Every
# signal port must have a line, and every line a port.
proc place_pin_file {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set placed {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line edge layer position name
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin line '$line' names no port"
    }
    switch -- $edge {
      S { set location [list $position 0] }
      N { set location [list $position $height] }
      W { set location [list 0 $position] }
      E { set location [list $width $position] }
      default { error "floorplan: pin line '$line' has no edge S, N, W or E" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "floorplan: port [$bterm getName] has no line in $path"
    }
  }
  puts "floorplan: [llength $placed] pins at the places of $path"
}

# Macros and pins
if {$case_dir ne "" && [file exists $case_dir/floorplan.tcl]} {
  source $case_dir/floorplan.tcl
} else {
  source $flow_root/flow/$level/floorplan.tcl
}

# Taps every 25 um keep every cell inside the 30 um tap rule. Row pieces
# narrower than 14 um are dropped, because they would get no tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $flow(macro_halo) \
  -halo_width_y $flow(macro_halo) \
  -row_min_width $flow(min_row_width)

# Scan flops
swap_scan_flops

save_stage floorplan
