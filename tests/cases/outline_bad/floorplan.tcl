# Cluster macros and pins of release 1.0 (commit 1427d0f), egress SRAMs in the strip

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Banks
#
# Four R0 banks in a row, u_bank0 at the west, flush with the north edge.
# Origins are kept on a 0.192 um grid, a multiple of the M4, M5 and M6 pitches
# (0.048 um) and of M7 (0.064 um), so that bank pins and straps line up with
# the cluster tracks.
set bank_width [bank_width]
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster $flow(bank_master)] getHeight]]
set bank_y [snap [expr {$core_y1 - $bank_height}] 0.192]
set bank_x {}
foreach index {0 1 2 3} {
  set x [snap [expr {$core_x0 + $flow(bank_margin) + $index * ($bank_width + $flow(bank_channel))}] 0.192]
  lappend bank_x $x
  place_macro -macro_name u_bank$index -location [list $x $bank_y] -orientation R0 -exact
  [$block findInst u_bank$index] setPlacementStatus FIRM
}
set strip_top [expr {$bank_y - $flow(macro_halo)}]

# Egress SRAMs
#
# Two back-to-back pairs (R0 with pins west, MY with pins east) on the south
# edge at the east end, with their origins on the M4 grid like the bank SRAMs. The first pair takes writes from the pick to its west,
# 20 um of rows separate the pairs, and the last 24 um hold the output
# register under the egress pins.
set egress_width 8.36
set pair_b [snap [expr {$core_x1 - 24.0 - 2 * $egress_width}] 0.048]
set pair_a [snap [expr {$pair_b - 20.0 - 2 * $egress_width}] 0.048]
set egress_places [list \
  [list $pair_a R0] \
  [list [expr {$pair_a + $egress_width}] MY] \
  [list $pair_b R0] \
  [list [expr {$pair_b + $egress_width}] MY]]
set egress_y [expr {ceil($core_y0 / 0.048 - 1e-6) * 0.048}]
foreach inst [macros_of $flow(egress_master)] place $egress_places {
  lassign $place x orient
  place_macro -macro_name [$inst getName] -location [list $x $egress_y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Pins
#
# Ingest pins on the west edge and egress pins on the east edge, both within
# the strip. On the south edge: the core clock and reset at the southwest
# corner, the watermark next to ingest, each bank's four pass-through chains
# under that bank's own scan pins, the register port with clk_reg at the
# middle, and the top's chains and scan controls east of it.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc bank_chain_pins {index} {
  set names {}
  for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set edge_low 1.0
set edge_high [expr {$strip_top - 1.0}]
place_pin -pin_name clk_core -layer $flow(pin_layer_vertical) \
  -location [list [expr {$core_x0 + 2.0}] $core_y0] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region [format "left:%.2f-%.2f" $edge_low $edge_high]
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region [format "right:%.2f-%.2f" $edge_low $edge_high]
set_io_pin_constraint -pin_names {rst_core_n} -region [format "bottom:%.2f-%.2f" 4.0 8.0]
set_io_pin_constraint -pin_names [port_names {wm_*}] -region [format "bottom:%.2f-%.2f" 10.0 40.0]
foreach index {0 1 2 3} {
  set middle [expr {[lindex $bank_x $index] + 0.45 * $bank_width}]
  set_io_pin_constraint -pin_names [bank_chain_pins $index] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - 4.0}] [expr {$middle + 4.0}]]
}
set middle [expr {$core_x0 + $core_width / 2}]
place_pin -pin_name clk_reg -layer $flow(pin_layer_vertical) \
  -location [list $middle $core_y0] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {reg_* rst_reg_n}] \
  -region [format "bottom:%.2f-%.2f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]]
set top_chains {}
foreach chain {16 17 18 19 20} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [concat {scan_en scan_mode} $top_chains] \
  -region [format "bottom:%.2f-%.2f" [expr {$middle + 42.0}] [expr {$middle + 52.0}]]
place_pins -hor_layers $flow(pin_layer_horizontal) -ver_layers $flow(pin_layer_vertical) \
  -min_distance 2 -min_distance_in_tracks
