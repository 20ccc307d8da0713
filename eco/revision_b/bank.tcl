# Revision B mapping of the bank: the stale marker, registered in a spare
# flop from the B2 sample value, holds count, sum, min, max and first of the
# B4 entry at their old values

source [file join [file dirname [info script]] common.tcl]

# More patterns than the common default, so that a net that only resembles a
# compare or a select on few patterns is told apart
set sim_width 2048
set sim_mask [expr {(1 << $sim_width) - 1}]

set corners {slow fast}
load_stage $eco_rev_a/recover.odb $corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_parasitics_model
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $eco_rev_a/recover.spef
}

set block [ord::get_db_block]

# Registers by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [bare_name [$inst getName]]
  if {[regexp {^(.*\])\$_} $name -> rtl]} {
    dict set registers $rtl $inst
  }
}
proc reg {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

set value_regs {}
for {set bit 0} {[dict exists $registers u_lookup.b3_value\[$bit\]]} {incr bit} {
  lappend value_regs [reg u_lookup.b3_value\[$bit\]]
}
set ways -2
while {[dict exists $registers u_lookup.b3_source\[[expr {$ways + 2}]\]]} {
  incr ways
}
puts "eco: $ways ways, [llength $value_regs] value bits"

# Merge fields of the B4 entry: count, min, max, sum and first
set fields {count 0 32 min 32 32 max 64 32 sum 96 64 first 160 32}
set endpoint_groups {}
foreach {field low width} $fields {
  set pins {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend pins [[reg u_merge.b4_data\[$bit\]] getName]/D
  }
  lappend endpoint_groups $field $pins
}
set field_endpoints {}
foreach {field pins} $endpoint_groups {
  lappend field_endpoints {*}[lmap pin $pins {bare_name $pin}]
}

# Timing of the changed paths before the patch, on extracted wires
set slack_before [group_slacks $endpoint_groups]

# Stimulus
#
# A third of the patterns carry the stale marker, and the B3 source is often
# empty, one-hot or a random mix.
set patterns $sim_width
set values {}
set sources {}
set value_corners {0x00000000 0xffffffff 0x7fffffff 0x80000001}
for {set p 0} {$p < $patterns} {incr p} {
  set draw [expr {rand()}]
  if {$draw < 0.33} {
    lappend values 0x80000000
  } elseif {$draw < 0.45} {
    lappend values [lindex $value_corners [expr {int(rand() * 4)}]]
  } else {
    lappend values [expr {int(rand() * 4294967296.0)}]
  }
  set pick [expr {int(rand() * 4)}]
  lappend sources [expr {$pick == 0 ? 0 : ($pick == 1 ? 1 << int(rand() * ($ways + 2)) : int(rand() * (1 << ($ways + 2))))}]
}
proc pack {words bit} {
  set packed 0
  set p 0
  foreach word $words {
    set packed [expr {$packed | ((($word >> $bit) & 1) << $p)}]
    incr p
  }
  return $packed
}
foreach inst $value_regs bit [lsearch -all $value_regs *] {
  set_state $inst [pack $values $bit]
}
for {set bit 0} {$bit < $ways + 2} {incr bit} {
  set_state [reg u_lookup.b3_source\[$bit\]] [pack $sources $bit]
}

# Every source holds the same count in a pattern: zero, a small number, one
# bit, a run of ones from bit 0 (long carries) or a random word. The partial
# zero tests of the count then differ from first_load, while the other
# fields stay random.
set counts {}
for {set p 0} {$p < $patterns} {incr p} {
  switch [expr {int(rand() * 5)}] {
    0 { lappend counts 0 }
    1 { lappend counts [expr {int(rand() * 16)}] }
    2 { lappend counts [expr {1 << int(rand() * 32)}] }
    3 { lappend counts [expr {(1 << int(rand() * 33)) - 1}] }
    default { lappend counts [expr {int(rand() * 4294967296.0)}] }
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  set count_bit [pack $counts $bit]
  set_state [reg u_merge.b4_data\[$bit\]] $count_bit
  set_state [reg u_merge.landed_data\[$bit\]] $count_bit
  for {set way 0} {$way < $ways} {incr way} {
    set_state [reg u_table.way_data\[[expr {$way * 224 + $bit}]\]] $count_bit
  }
}

# A quarter of the patterns give every source the same min or max word: an
# extreme, zero, minus one or the sample value itself, where the signed
# compares turn.
set field_corners {0x80000000 0x7fffffff 0x00000000 0xffffffff}
foreach low {32 64} {
  set corner_mask 0
  set corner_words {}
  for {set p 0} {$p < $patterns} {incr p} {
    if {rand() < 0.25} {
      set corner_mask [expr {$corner_mask | (1 << $p)}]
      set pick [expr {int(rand() * 5)}]
      lappend corner_words [expr {$pick == 4 ? [lindex $values $p] : [lindex $field_corners $pick]}]
    } else {
      lappend corner_words 0
    }
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    set corner_bits [pack $corner_words $bit]
    set sources [list [reg u_merge.b4_data\[[expr {$low + $bit}]\]] [reg u_merge.landed_data\[[expr {$low + $bit}]\]]]
    for {set way 0} {$way < $ways} {incr way} {
      lappend sources [reg u_table.way_data\[[expr {$way * 224 + $low + $bit}]\]]
    }
    foreach source $sources {
      set state [get_state $source]
      set_state $source [expr {($state & ($sim_mask ^ $corner_mask)) | $corner_bits}]
    }
  }
}

# Expected values, from the register states as the RTL reads them
set source_bits {}
for {set bit 0} {$bit < $ways + 2} {incr bit} {
  lappend source_bits [get_state [reg u_lookup.b3_source\[$bit\]]]
}
proc old_bit {bit} {
  set source_bits $::source_bits
  set value [expr {[lindex $source_bits $::ways] & [get_state [reg u_merge.b4_data\[$bit\]]]}]
  set value [expr {$value | ([lindex $source_bits [expr {$::ways + 1}]] & [get_state [reg u_merge.landed_data\[$bit\]]])}]
  for {set way 0} {$way < $::ways} {incr way} {
    set value [expr {$value | ([lindex $source_bits $way] & [get_state [reg u_table.way_data\[[expr {$way * 224 + $bit}]\]]])}]
  }
  return $value
}
set old {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend old [old_bit $bit]
}
set stale $sim_mask
foreach inst $value_regs bit [lsearch -all $value_regs *] {
  set state [get_state $inst]
  set stale [expr {$stale & ($bit == 31 ? $state : $sim_mask ^ $state)}]
}
set first_load $sim_mask
for {set bit 0} {$bit < 32} {incr bit} {
  set first_load [expr {$first_load & ($sim_mask ^ [lindex $old $bit])}]
}
proc signed_word {bits p} {
  set word 0
  foreach bit [lsearch -all $bits *] {
    set word [expr {$word | ((([lindex $bits $bit] >> $p) & 1) << $bit)}]
  }
  return [expr {$word >= 0x80000000 ? $word - 0x100000000 : $word}]
}
set below 0
set above 0
for {set p 0} {$p < $patterns} {incr p} {
  set value [lindex $values $p]
  set value [expr {$value >= 0x80000000 ? $value - 0x100000000 : $value}]
  if {$value < [signed_word [lrange $old 32 63] $p]} {
    set below [expr {$below | (1 << $p)}]
  }
  if {$value > [signed_word [lrange $old 64 95] $p]} {
    set above [expr {$above | (1 << $p)}]
  }
}

# Revision A as simulated
sim_prepare
sim_run
set before [sim_endpoints]
set within [cells_within $field_endpoints]
set within_sum [cells_within [lmap pin [dict get $endpoint_groups sum] {bare_name $pin}]]

# Nets of the signals that the patch needs
proc family {label pattern} {
  set found [nets_carrying $pattern]
  puts "eco: $label on [llength $found] nets: [lmap entry $found {lindex $entry 0}]"
  return $found
}
set old_zero [family old_count\[0\] [lindex $old 0]]
set first_load_nets [family first_load $first_load]
set below_nets [family "value < old_min" $below]
set above_nets [family "value > old_max" $above]
set take_max_nets [family take_max [expr {$first_load | $above}]]
set take_min_nets [family take_min [expr {$first_load | $below}]]
foreach {label nets} [list old_count\[0\] $old_zero first_load $first_load_nets] {
  if {[llength $nets] == 0} {
    error "eco: no net carries $label"
  }
}

# Stale marker, compared on the D side of the B3 value registers (the B2
# value) and held in a spare flop, whose QN is the complement of its D
set spare_pool [spare_pool]
puts "eco: [llength $spare_pool] free spares"
set terms {}
foreach inst $value_regs bit [lsearch -all $value_regs *] {
  lappend terms [list [pin_net $inst D] [expr {$bit != 31}]]
}
lassign [and_tree eco_stale_next $terms] next_net next_polarity

# The flop stands by the merge logic, where the marker is needed late in the
# cycle, and the compare by the value registers. The long wire between them
# falls in the B2 to B3 cycle, which has time to spare.
set field_points {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend field_points [iterm_point [[reg u_merge.b4_data\[$bit\]] findITerm D]]
}
set marker_net [add_flop $next_net $field_points]
set marker_flop [lindex $patch_gates end 2]
set_state [$block findInst $marker_flop] [expr {$next_polarity ? $sim_mask ^ $stale : $stale}]
set disable_name eco_stale
set disable_source [list $marker_net [expr {1 - $next_polarity}]]
set disable(0) ""
set disable(1) ""
lappend endpoint_groups marker [list $marker_flop/D]
lappend slack_before marker INF INF

# Count: carry-in gated, bit 0 is old XNOR stale
set count_zero_pin [[reg u_merge.b4_data\[0\]] findITerm D]
set old_roots [family_roots $old_zero]
lassign [lindex $old_roots 0] old_plain old_polarity
set count_zero [add_gate eco_count_zero XNOR2 [list $old_plain [disable_net $old_polarity]] \
  [list [iterm_point $count_zero_pin]]]
# A NAND2 or NOR2 that old_count[0] reaches and that feeds both the count and
# the other fields (synthesis shares the low bits' zero test between the
# increment and first_load) is copied from a spare for the count's loads, so
# that first_load keeps the plain bit and its paths one gate less. Other gates
# take the gated bit for all their loads.
set count_within [cells_within [lmap pin [dict get $endpoint_groups count] {bare_name $pin}]]
set count_endpoints [lmap pin [dict get $endpoint_groups count] {bare_name $pin}]
set copies 0
foreach entry $old_zero {
  set net [[ord::get_db_block] findNet [lindex $entry 0]]
  foreach load [net_loads $net] {
    set gate [$load getInst]
    set name [$gate getName]
    if {[buffer_kind $gate] >= 0 || ([dict exists $count_within $name] && [dict get $count_within $name])} {
      continue
    }
    set output [inst_output $gate]
    if {$output eq ""} {
      continue
    }
    set count_loads {}
    foreach sink [net_loads $output] {
      set sink_name [[$sink getInst] getName]
      if {([dict exists $count_within $sink_name] && [dict get $count_within $sink_name])
          || [iterm_name $sink] in $count_endpoints} {
        lappend count_loads $sink
      }
    }
    if {[llength $count_loads] == 0} {
      continue
    }
    if {[llength $count_loads] == [llength [net_loads $output]]
        || ![regexp {^(NAND2|NOR2)x} [[$gate getMaster] getName] -> function]} {
      dict set count_within $name 1
      continue
    }
    set copy [add_gate eco_count_copy_[incr copies] $function \
      [list [[$gate findITerm A] getNet] [[$gate findITerm B] getNet]] [lmap sink $count_loads {iterm_point $sink}]]
    foreach sink $count_loads {
      move_pin $sink $copy
    }
    dict set count_within [lindex $patch_gates end 2] 1
  }
}
puts "eco: $copies gates shared by the count and first_load copied for the count"
set count_moves [gate_family eco_old_count $old_roots $count_within]
move_pin $count_zero_pin $count_zero

# Sum: the sign of the addend. Only loads that end on the sum take the gated
# sign, because the min and max logic reads bit 31 of the value together
# with the compare (max[31] is take_max | old_max[31] while the value is
# negative) and needs the plain bit even when the select is held.
set sign_moves [gate_family eco_sign [list [list [pin_net [lindex $value_regs 31] QN] 1]] $within_sum]

# Selects as revision B writes them: take_min is ~stale & (first_load |
# below) and take_max (first_load & ~stale) | above. So first_load and the
# below compare are gated where the netlist carries them, and the above compare
# never is: equivalence takes the marker flop and the value registers as free,
# and a gated above compare differs from revision B where the marker is set
# and the value lies above old_max (31 max bits on release 1.3's 1.0 GHz bank).
# Then every take_min or take_max net that simulation still shows taking a
# stale sample is gated as well.
# Where the netlist has no below compare of its own, the whole take_min is
# gated below, and first_load is gated only in the first and max fields, so
# that the min field's paths take one gate and not two in series (on the 1.1
# GHz bank they missed setup by 166.1 ps in revision B with both).
# There a gated first_load copy drives at most two pins: with four (10.5 fF)
# the spare NOR2x1 gave 179 ps of slew into the OA33x2 ahead of
# u_merge.b4_data[67], which the flow's timer read 18.2 ps slower than
# sign-off's, and the bank's view missed the 909 ps period by 3.4 ps.
set first_load_fanout 2
if {[llength $below_nets] > 0} {
  set select_moves [gate_family eco_first_load [family_roots $first_load_nets] $within]
  incr select_moves [gate_family eco_below [family_roots $below_nets] $within]
} else {
  set within_first_max [cells_within [lmap pin [concat [dict get $endpoint_groups first] [dict get $endpoint_groups max]] \
    {bare_name $pin}]]
  set select_moves [gate_family eco_first_load [family_roots $first_load_nets] $within_first_max $first_load_fanout]
}
set not_stale [expr {$sim_mask ^ $stale}]
foreach {label nets held} [list take_min $take_min_nets [expr {($first_load | $below) & $not_stale}] \
    take_max $take_max_nets [expr {($first_load & $not_stale) | $above}]] {
  sim_prepare
  sim_run
  set open {}
  foreach root [family_roots $nets] {
    lassign $root net polarity
    if {$sim_value([$net getName]) != ($polarity ? $sim_mask ^ $held : $held)} {
      lappend open $root
    }
  }
  if {[llength $open] > 0} {
    incr select_moves [gate_family eco_$label $open $within]
  }
}

# The min and max fields may read the value's sign bit beside their select
# (the min's sign bit is value[31] | old_min[31] & ~first_load when synthesis
# folds the compare into it). Where a field bit still takes a stale sample, its
# own cone takes the gated sign as the sum does.
proc stale_field_misses {} {
  global old stale sim_mask sim_value
  sim_prepare
  sim_run
  set misses {}
  for {set bit 32} {$bit < 96} {incr bit} {
    set inst [reg u_merge.b4_data\[$bit\]]
    set value $sim_value([[[$inst findITerm D] getNet] getName])
    if {($value & $stale) != ($stale & [lindex $old $bit])} {
      lappend misses [bare_name [$inst getName]]/D
    }
  }
  return $misses
}
set sign_misses [stale_field_misses]
if {[llength $sign_misses] > 0} {
  puts "eco: [llength $sign_misses] min and max bits take a stale sample's sign, such as [lindex $sign_misses 0]"
  incr sign_moves [gate_family eco_field_sign [list [list [pin_net [lindex $value_regs 31] QN] 1]] \
    [cells_within $sign_misses]]
  set first_misses [stale_field_misses]
  if {[llength $first_misses] > 0} {
    incr select_moves [gate_family eco_field_first_load [family_roots $first_load_nets] [cells_within $first_misses]]
  }
}
puts "eco: [llength $patch_gates] gates, $count_moves count, $sign_moves sign and $select_moves select pins moved"

write_patch $out_dir/patch.tcl.new
write_endpoint_groups $out_dir/endpoints.tcl $endpoint_groups

# Proof by simulation: the fields keep their old value on a stale marker,
# and every other endpoint is as before. The marker flop holds the marker of
# the B3 value, and its compare is checked against the B2 value.
sim_prepare
sim_run
set after [sim_endpoints]
set faults {}
set skipped [list [bare_name $marker_flop]/D]
foreach iterm [net_loads $marker_net] {
  if {[llength [master_model [[$iterm getInst] getMaster]]] == 0} {
    lappend skipped [iterm_name $iterm]
  }
}
dict for {endpoint value} $before {
  if {$endpoint in $skipped} {
    continue
  }
  set expected $value
  set index [lsearch -exact $field_endpoints $endpoint]
  if {$index >= 0} {
    set expected [expr {($stale & [lindex $old $index]) | (($sim_mask ^ $stale) & $value)}]
  }
  if {![dict exists $after $endpoint] || [dict get $after $endpoint] != $expected} {
    lappend faults $endpoint
  }
}
set next_expected $sim_mask
foreach inst $value_regs bit [lsearch -all $value_regs *] {
  set d $::sim_value([[pin_net $inst D] getName])
  set next_expected [expr {$next_expected & ($bit == 31 ? $d : $sim_mask ^ $d)}]
}
if {$::sim_value([$next_net getName]) != ($next_polarity ? $sim_mask ^ $next_expected : $next_expected)} {
  error "eco: the marker's compare does not match the B2 value"
}
set stale_count 0
for {set p 0} {$p < $patterns} {incr p} {
  incr stale_count [expr {($stale >> $p) & 1}]
}
if {[llength $faults] > 0} {
  error "eco: [llength $faults] endpoints differ from revision B, such as [join [lrange $faults 0 4] {, }]"
}
puts "eco: simulation of $patterns patterns ($stale_count with the stale marker) matches revision B at [dict size $after] endpoints"

# Timing after the patch, with the new wires estimated from placement
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $eco_rev_a/recover.spef
}
set slack_estimate [group_slacks $endpoint_groups]

file rename -force $out_dir/patch.tcl.new $out_dir/patch.tcl
source $eco_dir/report.tcl
write_mapping_report $out_dir/mapping.rpt $slack_before $slack_estimate {
  value {u_lookup.b3_value*}
  merge {u_merge.*}
}
