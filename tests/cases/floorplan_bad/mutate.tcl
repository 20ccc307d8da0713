# A placed bank with one fault of each kind that the floorplan check looks for

source [file join [file dirname [info script]] .. .. .. flow lib scan.tcl]

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

# Keep-out: a cell half a micron west of the first table SRAM
set macro [first_inst fakeram_256x128]
set box [$macro getBBox]
set cell [first_inst NAND2x1_ASAP7_75t_R]
$cell setLocation [expr {[$box xMin] - 500}] [expr {[$box yMin] + 5400}]

# Pin sides and layers: a command pin on the north edge, an event pin on M7
set die [$block getDieArea]
place_pin -pin_name cmd_valid -layer M5 \
  -location [list 10.0 [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary
place_pin -pin_name evt_full -layer M7 \
  -location [list 40.0 0.0] -force_to_die_boundary

# Orientation: the west column turned to R0, so its pins face the die edge
set west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"
      && ($west eq "" || [lindex [$inst getLocation] 0] < [lindex [$west getLocation] 0])} {
    set west $inst
  }
}
lassign [$west getLocation] x y
$west setPlacementStatus PLACED
place_macro -macro_name [$west getName] -orientation R0 -exact \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Scan: chain 2 cut after its tenth flop, a flop of chain 0 moved to a clock
# of its own, and the last flop of chain 1 named as a synchronizer's first
# stage
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend buffered [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $buffered
  }
  return ""
}

proc chain_flops {chain} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

[[lindex [chain_flops 2] 10] findITerm SI] disconnect

set other [odb::dbNet_create $block clk_other]
set port [odb::dbBTerm_create $other clk_other]
$port setIoType INPUT
set flop [lindex [chain_flops 0] 5]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $other

[lindex [chain_flops 1] end] rename u_fault.stage1_q

# Spares: the first tile loses the gates of its set
foreach inst [$block getInsts] {
  if {[string match spare_0_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
  }
}

write_db $::env(FLOW_BAD_DB)
