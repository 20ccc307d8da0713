# One scan input left open in the middle of a chain, and another fed from a NAND2

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

set open [lindex $flops 1000]
[$open findITerm SI] disconnect
[$open findITerm SI] connect [odb::dbNet_create $block scan_bad_open]
puts "scan bad: [$open getName]/SI open"

set gate ""
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
    set gate $inst
    break
  }
}
set fed [lindex $flops 2000]
[$fed findITerm SI] disconnect
[$fed findITerm SI] connect [[$gate findITerm Y] getNet]
puts "scan bad: [$fed getName]/SI from [$gate getName]"
