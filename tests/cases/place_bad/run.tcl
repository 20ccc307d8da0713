# Placement checks on a placed bank with one fault of each kind

set ::env(FLOW_LEVEL) agg_bank
source [file join [file dirname [info script]] .. .. .. flow lib setup.tcl]
source $flow_root/flow/lib/checks.tcl

load_stage $::env(FLOW_DB) {slow}
set block [ord::get_db_block]

# Unconstrained endpoint: a new output port on a register output
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set port [odb::dbBTerm_create [[$flop findITerm QN] getNet] probe_out]
$port setIoType OUTPUT

# Constraint that matches nothing
read_constraints $::env(FLOW_BAD_SDC)
read_parasitics_model
estimate_parasitics -placement

# Illegal macro: the second bitmap SRAM moved onto the first
set bitmaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend bitmaps $inst
  }
}
lassign [[lindex $bitmaps 0] getLocation] x y
[lindex $bitmaps 1] setPlacementStatus PLACED
[lindex $bitmaps 1] setLocation [expr {$x + 1000}] $y
[lindex $bitmaps 1] setPlacementStatus FIRM

# Unconnected supply: a flop's VDD pin taken off its net
[$flop findITerm VDD] disconnect

set faults [concat [check_constraints] [check_macros] [check_supplies] [check_legal]]
foreach fault $faults {
  puts "place: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
