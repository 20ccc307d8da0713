# Bank macros and pins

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

# Way and word of a table SRAM from its instance name: u_way[2].u_low.u_ram,
# or a flat index where even SRAMs hold low words (2w) and odd ones high (2w+1).
proc table_slot {name} {
  if {[regexp {(\d+)\D*?(low|high)} $name -> way word]} {
    return [list $way $word]
  }
  if {[regexp {(low|high)\D*?(\d+)} $name -> word way]} {
    return [list $way $word]
  }
  if {[regexp {(\d+)\D*$} $name -> index]} {
    return [list [expr {$index / 2}] [expr {$index % 2 ? "high" : "low"}]]
  }
  error "floorplan: no way or word in table SRAM $name"
}

# Table SRAMs
#
# Four columns of two, west to east: low words (MY), west channel, low words
# (R0), high words (MY), east channel, high words (R0). The pins sit on the
# west edge of an R0 macro, so every column faces a channel and the middle
# pair stands back to back. Ways 0 and 1 take the middle columns and ways 2 and
# 3 the outer ones. Each channel is (core width - 4 x 16.72) / 2 wide, 32.7 um
# for a 132.2 um core.
#
# The stack is flush with the north edge. Origins are kept on the 0.048 um M4
# grid, so the macro pins (0.288 um apart from 0.06 um) lie on M4 tracks. The
# two SRAMs of a column stand 0.48 um apart: abutted, the wire to the lowest
# pin of the upper SRAM broke M4 spacing to the obstruction of the lower one.
# The slots are then 35.6 um and 120.1 um above the core edge, which leaves a
# 35.6 um band.
set table_width 16.72
set table_height 84.0
set stack_gap 0.48
set channel [expr {($core_width - 4 * $table_width) / 2}]
set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $table_width + $channel}] \
  [expr {$core_x0 + 2 * $table_width + $channel}] \
  [expr {$core_x1 - $table_width}]]
set column_orient {MY R0 MY R0}
set top_y [snap [expr {$core_y1 - $table_height}] 0.048]
set slot_y [list [expr {$top_y - $table_height - $stack_gap}] $top_y]
set band_top [lindex $slot_y 0]

foreach inst [macros_of $flow(table_master)] {
  lassign [table_slot [$inst getName]] way word
  set outer [expr {$way >= 2}]
  if {$word eq "low"} {
    set column [expr {$outer ? 0 : 1}]
  } else {
    set column [expr {$outer ? 3 : 2}]
  }
  set x [lindex $column_x $column]
  set y [lindex $slot_y [expr {$way % 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $column_orient $column] -exact
}

# Bitmap SRAMs
#
# Both sit back to back under the middle pair, at the centre of the band top,
# the first R0 with its pins west and the second MY with its pins east.
set bitmap_width 6.08
set bitmap_height 16.8
set middle_x [expr {$core_x0 + $core_width / 2}]
set bitmap_y [expr {$band_top - $bitmap_height}]
set bitmap_places [list \
  [list [expr {$middle_x - $bitmap_width}] R0] \
  [list $middle_x MY]]
foreach inst [macros_of $flow(bitmap_master)] place $bitmap_places {
  lassign $place x orient
  place_macro -macro_name [$inst getName] -location [list $x $bitmap_y] \
    -orientation $orient -exact
}

foreach inst [macros_of $flow(table_master)] {
  $inst setPlacementStatus FIRM
}
foreach inst [macros_of $flow(bitmap_master)] {
  $inst setPlacementStatus FIRM
}

# Pins
#
# Everything leaves on the south edge toward the cluster strip. Commands come
# in on the west part, partials and records leave on either side of the
# clock pin at the middle, and scan and event pins stand next to the clock.
# The places are those of the released bank, which every grade keeps.
place_pin_file $flow(pin_file)
