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
# of the cells that match its target pattern, or of the pins of a macro for a
# target of the form INSTANCE/PINS. The buffers and inverters that drive
# those pins, such as the inverter after a flop's QN, go with them. The
# legalizer then finds each a site nearby.
proc pull_cells {pulls} {
  set block [ord::get_db_block]
  set insts [$block getInsts]
  foreach {pattern target} $pulls {
    set moved {}
    set sum_x 0
    set sum_y 0
    set count 0
    set target_pins {}
    if {[regexp {^([^/]+)/(.+)$} $target -> target_inst target_pins]} {
      set macro [$block findInst $target_inst]
      if {$macro eq "NULL"} {
        error "cell pull $pattern: no instance $target_inst"
      }
      foreach iterm [$macro getITerms] {
        if {[string match $target_pins [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
          set net [$iterm getNet]
          for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
                || [string match $pattern [[$driver getInst] getName]]
                || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
              break
            }
            lappend moved [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
          }
        }
      }
    }
    foreach inst $insts {
      set name [$inst getName]
      if {[string match $pattern $name]} {
        lappend moved $inst
      } elseif {$target_pins eq "" && [string match $target $name]} {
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

# Merge heads
#
# Each bank's head registers, the flops on its record pins, go to the point
# that balances their wires from the bank and on to the compare. The compare
# is the logic between the heads and the read selects (flow(merge_select)).
# The point lies between the centre of the record pins and the centre of the
# compare, weighted by the number of wires to each. The legalizer then
# spreads each group around its point.
#
# The placer's timing mode buffers long nets while it places. The buffers
# between a record pin and its heads are removed, because left behind they
# drew bank 0's records 290 um east and back, and moved with the heads
# (553 for bank 0) they spread the group over 80 um.
proc place_merge_heads {banks pins select} {
  set block [ord::get_db_block]

  # Heads and compare
  set groups {}
  set all_heads {}
  foreach name $banks {
    set bank [$block findInst $name]
    if {$bank eq "NULL"} {
      error "merge heads: no instance $name"
    }
    set group [record_flops $bank $pins]
    if {[llength $group] == 0} {
      error "merge heads: no flop on the $pins pins of [$bank getName]"
    }
    lassign $group heads buffers wires pin_x pin_y
    set heads [lsort -unique $heads]
    dict set groups $name [list $heads $buffers $wires $pin_x $pin_y]
    lappend all_heads {*}$heads
  }
  set compare [merge_compare $all_heads $select]
  if {[dict size $compare] == 0} {
    error "merge heads: no logic between the heads and $select"
  }
  lassign [location_sum [dict keys $compare]] sum_x sum_y
  set compare_x [expr {$sum_x / [dict size $compare]}]
  set compare_y [expr {$sum_y / [dict size $compare]}]
  puts [format "merge heads: compare of %d cells at %.1f %.1f um" [dict size $compare] \
    [ord::dbu_to_microns $compare_x] [ord::dbu_to_microns $compare_y]]

  # Balance points
  dict for {name group} $groups {
    lassign $group heads buffers record_wires pin_x pin_y
    set compare_wires [compare_wires $heads $compare]
    lassign [balance_point $record_wires $pin_x $pin_y $compare_wires $compare_x $compare_y] x y
    if {[llength $buffers] > 0} {
      remove_buffers [get_cells [lmap inst [lsort -unique $buffers] {string map {[ \\[ ] \\]} [$inst getName]}]]
    }
    foreach inst $heads {
      $inst setLocation $x $y
    }
    puts [format "merge heads: %d flops of %s to %.1f %.1f um, %d record and %d compare wires, %d buffers removed" \
      [llength $heads] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $record_wires $compare_wires [llength [lsort -unique $buffers]]]
  }
}

if {[info exists flow(merge_banks)]} {
  place_merge_heads $flow(merge_banks) $flow(record_pins) $flow(merge_select)
}

# Spares and scan chains
insert_spare_cells
stitch_scan_chains
build_fanout_tree $flow(scan_enable) 12.0 16 BUFx4f_ASAP7_75t_R

# Port buffers, so that no port meets logic directly, then repair and
# legalization. A level with flow(spare_flops_fixed) keeps its spare flops
# out of repair, which sized one up where its scan link was long and so broke
# its set. The bank's frozen layout was built without it.
buffer_ports
set spare_flops {}
if {[info exists flow(spare_flops_fixed)] && $flow(spare_flops_fixed)} {
  set spare_flops [get_cells -quiet -filter "ref_name =~ SDFH*" spare_*]
  set_dont_touch $spare_flops
}
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair. The placer leaves high-fanout selects, such as the B3 source
# select of the bank, as serial strings of buffers, which setup repair rebuilds
# as trees.
estimate_parasitics -placement
repair_timing -setup
if {[llength $spare_flops] > 0} {
  unset_dont_touch $spare_flops
}
detailed_placement
estimate_parasitics -placement

# Reports
report_timing_summary place $corners

# Checks
set faults [concat [check_constraints] [check_macros] [check_supplies] [check_legal]]
save_stage place
finish_stage place $faults
