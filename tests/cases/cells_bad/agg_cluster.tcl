# The east bank moved 5 um further east

set bank [[ord::get_db_block] findInst u_bank3]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
