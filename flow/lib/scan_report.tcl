# Scan shift paths of a stage after the tree, at one corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl

set stage $::env(FLOW_SOURCE)
set corner $::env(FLOW_CORNER)
set report_file [expr {[info exists ::env(FLOW_REPORT)] ? $::env(FLOW_REPORT) : "$out_dir/$stage.scan.$corner.rpt"}]
file delete -force $report_file

load_stage $out_dir/$stage.odb [list $corner]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_parasitics_model
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$stage in {route eco}} {
  set spef $out_dir/$stage.spef
  if {![file exists $spef]} {
    error "scan report: no $spef"
  }
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
if {[info exists ::env(FLOW_MUTATE)]} {
  source $::env(FLOW_MUTATE)
}

# Source of each scan input
#
# The walk goes back from an SI pin through buffers and inverters (hold
# buffers among them) to a flop's QN, a port or a block's scan output. Every
# cell passed on the way is kept, so that the hold buffers of shift paths
# can be counted.
proc shift_source {iterm} {
  set passed {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list open {} $passed]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list open {} $passed]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list block "[$inst getName]/[[$driver getMTerm] getName]" $passed]
    }
    if {[string match SDFH* [$master getName]]} {
      return [list flop $inst $passed]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [list cell "[$inst getName] ([$master getName])" $passed]
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list deep {} $passed]
}

proc clock_pin_arrival {inst} {
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$arrival in {INF -INF}} {
    error "scan report: no clock arrival at [$inst getName]/CLK"
  }
  return $arrival
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan report: no scan flops in $stage.odb"
}

set hops {}
set next {}
set heads {}
set shift_cells {}
set faults {}
foreach flop $flops {
  lassign [shift_source [$flop findITerm SI]] kind source passed
  foreach inst $passed {
    dict set shift_cells [$inst getName] $inst
  }
  switch $kind {
    flop {
      set buffers [llength [lsearch -all -glob [lmap inst $passed {$inst getName}] hold*]]
      lappend hops [list $source $flop $buffers]
      if {[dict exists $next [$source getName]]} {
        lappend faults "[$source getName] drives two scan inputs"
      }
      dict set next [$source getName] $flop
    }
    port {
      dict set heads $source $flop
    }
    default {
      lappend faults "[$flop getName]/SI comes from $kind $source"
    }
  }
}

# Arrival differences: capture clock arrival minus launch clock arrival, late
# edges, so a positive difference eats into the shift path's hold. Each
# hop is counted as on one leaf, on two leaves under one clock gate or port
# net, or across gate nets, with its hold buffers and its length.
set same_leaf 0
set differences {}
set kinds {leaf {0 0 0.0} gate {0 0 0.0} across {0 0 0.0}}
set longest {0.0 {}}
foreach hop $hops {
  lassign $hop launch capture buffers
  if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
    incr same_leaf
    set kind leaf
  } elseif {[gate_net $launch] eq [gate_net $capture]} {
    set kind gate
  } else {
    set kind across
  }
  lassign [inst_center $launch] launch_x launch_y
  lassign [inst_center $capture] capture_x capture_y
  set length [ord::dbu_to_microns [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]]
  if {$length > [lindex $longest 0]} {
    set longest [list $length "[$launch getName] to [$capture getName]"]
  }
  lassign [dict get $kinds $kind] kind_count kind_buffers kind_length
  dict set kinds $kind [list [incr kind_count] [incr kind_buffers $buffers] [expr {$kind_length + $length}]]
  lappend differences [expr {[clock_pin_arrival $capture] - [clock_pin_arrival $launch]}]
}
if {[llength $differences] == 0} {
  error "scan report: no flop to flop shift paths"
}
set count [llength $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
set latest [tcl::mathfunc::max {*}$differences]
set later [llength [lmap difference $differences {expr {$difference > 0 ? 1 : [continue]}}]]

# Histogram in 5 ps bins from -30 to +30 ps, with open bins on either side
set edges {-30 -25 -20 -15 -10 -5 0 5 10 15 20 25 30}
set bins [lrepeat [expr {[llength $edges] + 1}] 0]
foreach difference $differences {
  set index 0
  while {$index < [llength $edges] && $difference >= [lindex $edges $index]} {
    incr index
  }
  lset bins $index [expr {[lindex $bins $index] + 1}]
}

# Scan input hold slack
set worst_hold INF
set narrow 0
foreach flop $flops {
  set slack [get_property [get_pins "[$flop getName]/SI"] slack_min]
  if {$slack in {INF -INF}} {
    continue
  }
  if {$worst_hold eq "INF" || $slack < $worst_hold} {
    set worst_hold $slack
  }
  if {$slack < 10.0} {
    incr narrow
  }
}

# Hold buffers
set hold_total 0
set hold_shift 0
set hold_si 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_total
  if {[dict exists $shift_cells [$inst getName]]} {
    incr hold_shift
  }
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr hold_si
      break
    }
  }
}

# Chain lengths, from each scan_in port along the shift paths
set lengths {}
set on_chains 0
foreach port [lsort -dictionary [dict keys $heads]] {
  set flop [dict get $heads $port]
  set length 0
  while 1 {
    incr length
    if {$length > [llength $flops]} {
      error "scan report: the chain from $port loops"
    }
    if {![dict exists $next [$flop getName]]} {
      break
    }
    set flop [dict get $next [$flop getName]]
  }
  incr on_chains $length
  regexp {\[(\d+)\]} $port -> chain
  lappend lengths "$chain:$length"
}
if {$on_chains != [llength $flops]} {
  lappend faults "[expr {[llength $flops] - $on_chains}] scan flops on no chain from a scan_in port"
}

set channel [open $report_file.new w]
set summary [format "scan report %s %s: %d shift paths, %d on one leaf (%.1f%%), difference mean %.1f ps, max %.1f ps, %d with the capture later" \
  $stage $corner $count $same_leaf [expr {100.0 * $same_leaf / $count}] $mean $latest $later]
puts $channel $summary
puts $summary
set line [format "scan report %s %s: %d hold buffers, %d on shift paths, %d of them driving an SI pin; SI hold slack worst %s ps, %d under 10 ps" \
  $stage $corner $hold_total $hold_shift $hold_si \
  [expr {$worst_hold eq "INF" ? "none" : [format %.1f $worst_hold]}] $narrow]
puts $channel $line
puts $line
set parts {}
dict for {kind figures} $kinds {
  lassign $figures kind_count kind_buffers kind_length
  lappend parts [format "%s %d paths, %d hold buffers, %.0f um" $kind $kind_count $kind_buffers $kind_length]
}
lappend parts [format "longest %.1f um, %s" {*}$longest]
set line "scan report $stage $corner: [join $parts {; }]"
puts $channel $line
puts $line
set line "scan report $stage $corner: chain lengths [join $lengths {, }]"
puts $channel $line
puts $line
puts $channel "  difference (ps)   shift paths"
for {set index 0} {$index < [llength $bins]} {incr index} {
  if {$index == 0} {
    set label "< [lindex $edges 0]"
  } elseif {$index == [llength $edges]} {
    set label ">= [lindex $edges end]"
  } else {
    set label "[lindex $edges [expr {$index - 1}]] to [lindex $edges $index]"
  }
  puts $channel [format "  %-16s %6d" $label [lindex $bins $index]]
}
close $channel

foreach fault $faults {
  puts "scan report: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
file rename -force $report_file.new $report_file
