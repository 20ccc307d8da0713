# Placement: global placement, spares, scan chains, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/spares.tcl
source $flow_root/flow/lib/checks.tcl

file delete -force {*}[glob -nocomplain $out_dir/place.failed.*]

set corners {slow fast}
load_stage $out_dir/grid.odb $corners
read_constraints $::env(FLOW_SDC)
read_parasitics_model
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Global placement. The scan enable is held out of its repairs, so that its
# tree is built from the bare sinks.
set_dont_touch [get_nets $flow(scan_enable)]
global_placement -timing_driven -density $flow(place_density)
unset_dont_touch [get_nets $flow(scan_enable)]

# Pulled cells
# Each cell that matches a pattern of flow(cell_pulls) is moved to the centre
# of the cells that match its target pattern. The legalizer then finds it a
# site nearby.
proc pull_cells {pulls} {
  set insts [[ord::get_db_block] getInsts]
  foreach {pattern target} $pulls {
    set moved {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $insts {
      set name [$inst getName]
      if {[string match $pattern $name]} {
        lappend moved $inst
      } elseif {[string match $target $name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0 || [llength $moved] == 0} {
      error "cell pull $pattern to $target: no cells to move or no target"
    }
    foreach inst $moved {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    puts "pulled [llength $moved] cells ($pattern) to the centre of $count cells ($target)"
  }
}

if {[info exists flow(cell_pulls)]} {
  pull_cells $flow(cell_pulls)
}

# Spares and scan chains
insert_spare_cells
stitch_scan_chains
build_fanout_tree $flow(scan_enable) 12.0 16 BUFx4f_ASAP7_75t_R

# Port buffers, so that no port meets logic directly, then repair and
# legalization
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair. The placer leaves high-fanout selects, such as the B3 source
# select of the bank, as serial strings of buffers, which setup repair rebuilds
# as trees.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# Reports
report_timing_summary place $corners

# Checks
set faults [concat [check_constraints] [check_macros] [check_supplies] [check_legal]]
save_stage place
finish_stage place $faults
