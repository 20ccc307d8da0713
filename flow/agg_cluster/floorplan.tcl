# Cluster macros and pins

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
# A column east of bank 3, foot level with the banks' south edge, mirrored so
# that the pins face the channel along the east edge. The column is stacked by
# the SRAM's index from the top down, so that SRAM 3, which holds the last
# bits of the buffer word, stands at the foot next to the strip. Origins stay
# on the banks' 0.192 um grid, which keeps the pins on the M4 tracks, and
# neighbours keep the 72 nm that their wide M4 shapes need between them.
proc sram_index {inst} {
  if {![regexp {g_sram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no index in [$inst getName]"
  }
  return $index
}

set egress_height [ord::dbu_to_microns [[[ord::get_db] findMaster $flow(egress_master)] getHeight]]
set column_x [expr {ceil(([lindex $bank_x 3] + $bank_width + $flow(bank_margin)) / 0.048 - 1e-6) * 0.048}]
set column_y $bank_y
set srams [lsort -decreasing -command {apply {{a b} {expr {[sram_index $a] - [sram_index $b]}}}} \
  [macros_of $flow(egress_master)]]
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $column_x $column_y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) um" [$inst getName] $column_x $column_y]
  set column_y [expr {ceil(($column_y + $egress_height + 0.072) / 0.192 - 1e-6) * 0.192}]
}
set column_top $column_y

# No rows above the column. Under the banks, in their channels and in the
# margins the rows are cut anyway, so every row above the column goes.
set removed 0
foreach row [$block getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMin]] >= $column_top - 1e-6} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows above the egress column removed"

# Pins
#
# The south pins keep the places that release 1.0 gave them, counted from the
# southwest corner, because the chip's clusters connect to them there. Ingest
# pins stand on the west edge within the strip, on M4 and M6, which leaves the
# window half full. Egress pins stand on the east edge beside the column.
# Every pin stands where release 1.2 put it (pins.txt), so that every grade
# drops into the same chip floorplan.
place_pin_file $flow(pin_file)
