# Every second cell swapped to SLVT, and 3,000 BUFx24 added at the middle of the core

set db [ord::get_db]
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set slvt [$db findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && ![$inst isDoNotTouch] && [incr index] % 2 == 0} {
      $inst swapMaster $slvt
    }
  }
}

set core [$block getCoreArea]
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
for {set count 0} {$count < 3000} {incr count} {
  set inst [odb::dbInst_create $block $buffer extra_$count]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
