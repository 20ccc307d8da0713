# Revision B mapping of the cluster: the stale partial in u_merge and the
# sticky late flag in u_reg_core, from spares on the routed revision A layout

source [file join [file dirname [info script]] common.tcl]

set corners {slow fast}
load_stage $eco_rev_a/eco.odb $corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_parasitics_model
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $eco_rev_a/eco.spef
}

set block [ord::get_db_block]

# Registers by RTL name, the part before the mapped cell's suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [bare_name [$inst getName]]
  regexp {^(.*?)\$_} $name -> name
  dict set registers $name $inst
}
proc reg {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

# A register's output as {net polarity}, polarity 1 for QN
proc reg_output {inst} {
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  error "eco: [$inst getName] drives nothing"
}

# The AND term "register equals value"
proc reg_term {inst value} {
  lassign [reg_output $inst] net polarity
  return [list $net [expr {$value ? $polarity : 1 - $polarity}]]
}

# A signal {net polarity} as a net of the wanted polarity
proc signal_net {name signal wanted {points {}}} {
  lassign $signal net polarity
  if {$polarity == $wanted} {
    return $net
  }
  return [add_gate $name INV [list $net] $points]
}

proc pin_point {inst pin} {
  return [iterm_point [$inst findITerm $pin]]
}

# Clock port that reaches a flop through buffers and inverters only
proc flop_clock {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [buffer_kind [$driver getInst]] < 0} {
      return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Sequential input pins reached from a net through combinational cells
proc reached_endpoints {net {depth 8}} {
  set found {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[llength [master_model [$inst getMaster]]] == 0} {
      lappend found [iterm_name $load]
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[reached_endpoints [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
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

proc beat_reg {bit} {
  return [reg u_merge.beat_data\[$bit\]]
}

proc beat_pin {bit} {
  return [bare_name [[beat_reg $bit] getName]]/D
}

# Beat fields of a partial, from bit 0: first, max, sum (64), min, last and
# count. Only bit 31 of the value differs between partial_kept and the value,
# so the loads of bit 31 on first, max, min and the sum take a gated copy.
set sign_bits {31 63 95 159}
for {set bit 96} {$bit < 128} {incr bit} {
  lappend sign_bits $bit
}
set sign_pins [lmap bit $sign_bits {beat_pin $bit}]
set count_pin [beat_pin 192]
set kind_pin [beat_pin 248]

set flag_points [list [pin_point [reg u_reg_core.read_data\[24\]] D]]
set read_pin [bare_name [[reg u_reg_core.read_data\[24\]] getName]]/D

set endpoint_groups [list sign [lmap bit $sign_bits {string cat [[beat_reg $bit] getName] /D}] \
  count [list [[beat_reg 192] getName]/D] \
  status [list [[reg u_reg_core.read_data\[24\]] getName]/D]]

# Timing of the changed paths before the patch, on extracted wires
set slack_before [group_slacks $endpoint_groups]

# Stimulus
#
# Every lane entry holds the stale marker in a third of the patterns. The
# register port sees the addresses around STATUS and LATE_CLEAR, with the
# serve, the write flag and the late steps each often on and off.
set patterns $sim_width
for {set bank 0} {$bank < 4} {incr bank} {
  for {set entry 0} {$entry < 4} {incr entry} {
    set values {}
    for {set p 0} {$p < $patterns} {incr p} {
      lappend values [expr {rand() < 0.33 ? 0x80000000 : int(rand() * 4294967296.0)}]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
      set_state [reg u_merge.g_bank\[$bank\].u_lane.g_entry\[$entry\].value\[$bit\]] [pack $values $bit]
    }
  }
}

set address_choices {0x001 0x003 0x003 0x002 0x000 0x007 0x005 0x103 0x203 0x083 0x101 0x00b}
set addresses {}
for {set p 0} {$p < $patterns} {incr p} {
  lappend addresses [expr {rand() < 0.85 ? [lindex $address_choices [expr {int(rand() * [llength $address_choices])}]] : int(rand() * 1024)}]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set_state [reg u_reg_host.held_address\[$bit\]] [pack $addresses $bit]
}
proc biased {chance} {
  set value 0
  for {set p 0} {$p < $::sim_width} {incr p} {
    if {rand() < $chance} {
      set value [expr {$value | (1 << $p)}]
    }
  }
  return $value
}
set_state [reg u_reg_core.u_request_sync.stage2] [biased 0.7]
set_state [reg u_reg_core.acknowledge] [biased 0.3]
set_state [reg u_core_reset_sync.u_stage2] [biased 0.8]
set quiet [biased 0.5]
for {set bit 0} {$bit < 3} {incr bit} {
  set_state [reg u_reg_core.late_step\[$bit\]] [expr {[biased 0.5] & ($sim_mask ^ $quiet)}]
}

# Revision A as simulated
sim_prepare
sim_run
set before [sim_endpoints]

# Partial select and value, from the beat kind and the last field of revision
# A, which revision B keeps
set partial [dict get $before $kind_pin]
set value_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend value_bits [dict get $before [beat_pin [expr {160 + $bit}]]]
}
set stale $partial
foreach pattern $value_bits bit [lsearch -all $value_bits *] {
  set stale [expr {$stale & ($bit == 31 ? $pattern : $sim_mask ^ $pattern)}]
}
proc ones {value} {
  set count 0
  for {set p 0} {$p < $::sim_width} {incr p} {
    incr count [expr {($value >> $p) & 1}]
  }
  return $count
}
puts "eco: [ones $partial] patterns pick a partial, [ones $stale] of them stale"
if {[ones $stale] == 0 || [ones [expr {$partial & ($sim_mask ^ $stale)}]] == 0} {
  error "eco: the stimulus does not exercise the stale partial"
}

# Nets of the chosen partial value: nets that carry the value bit wherever a
# partial is picked and that reach all five places of the bit in the beat
set by_value [dict create]
foreach name [array names ::sim_value] {
  if {$name eq ""} {
    continue
  }
  set value $::sim_value($name)
  dict lappend by_value [expr {$value & $partial}] [list $name 0]
  dict lappend by_value [expr {($sim_mask ^ $value) & $partial}] [list $name 1]
}
set value_roots {}
for {set bit 0} {$bit < 32} {incr bit} {
  set key [expr {[lindex $value_bits $bit] & $partial}]
  set places [lmap offset {0 32 64 128 160} {beat_pin [expr {$offset + $bit}]}]
  set family {}
  if {[dict exists $by_value $key]} {
    foreach candidate [dict get $by_value $key] {
      set reached [reached_endpoints [$block findNet [lindex $candidate 0]]]
      set complete 1
      foreach place $places {
        if {$place ni $reached} {
          set complete 0
        }
      }
      if {$complete} {
        lappend family $candidate
      }
    }
  }
  if {[llength $family] == 0} {
    error "eco: no net carries bit $bit of the partial value"
  }
  lappend value_roots [family_roots $family]
}
puts "eco: partial value bit 0 on [lmap root [lindex $value_roots 0] {[lindex $root 0] getName}], bit 31 on [lmap root [lindex $value_roots 31] {[lindex $root 0] getName}]"
set within_sign [cells_within $sign_pins]

# Other nets the patch reads
set partial_signal [list [pin_net [beat_reg 248] D] 0]
set reset_pattern [expr {($sim_mask ^ [get_state [reg u_core_reset_sync.u_stage2]]) & \
  ($sim_mask ^ [sim_random port:scan_mode])}]
set reset_nets [nets_carrying $reset_pattern]
if {[llength $reset_nets] == 0} {
  error "eco: no net carries the core reset"
}
set dbu [$block getDbUnitsPerMicron]
set best_distance 1e30
foreach candidate $reset_nets {
  set driver [net_driver [$block findNet [lindex $candidate 0]]]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [iterm_point $driver] x y
  lassign [lindex $flag_points 0] fx fy
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set reset_signal [list [$block findNet [lindex $candidate 0]] [lindex $candidate 1]]
  }
}
puts "eco: core reset from [[lindex $reset_signal 0] getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from the status register"

set spare_pool [spare_pool]
puts "eco: [llength $spare_pool] free spares"

# Stale compare of the chosen value
set terms {}
foreach roots $value_roots bit [lsearch -all $value_roots *] {
  lassign [lindex $roots 0] net polarity
  lappend terms [list $net [expr {$bit == 31 ? $polarity : 1 - $polarity}]]
}
set stale_signal [and_tree eco_stale $terms]
lassign $stale_signal stale_net stale_polarity
set disable_name eco_stale_drive
set disable_source $stale_signal
set disable(0) ""
set disable(1) ""
set disable($stale_polarity) $stale_net

# Sign of the value: the loads on first, max, min and the sum
set sign_moves [gate_family eco_sign [lindex $value_roots 31] $within_sign]

# Count bit 0 is cleared where a stale partial is picked
set stale_partial [and_tree eco_stale_partial [list $stale_signal $partial_signal]]
set count_signal [and_tree eco_count [list [list [pin_net [beat_reg 192] D] 0] \
  [list [lindex $stale_partial 0] [expr {1 - [lindex $stale_partial 1]}]]]]
set count_net [signal_net eco_count_bit $count_signal 0 [list [pin_point [beat_reg 192] D]]]
move_pin [[beat_reg 192] findITerm D] $count_net

# Late flag
#
# The decode of the served address shares its first levels between the clear
# (word 3, write) and the status read (word 1, read).
set port_terms [list [reg_term [reg u_reg_core.u_request_sync.stage2] 1] [reg_term [reg u_reg_core.acknowledge] 0] \
  [reg_term [reg u_reg_host.held_address\[0\]] 1]]
for {set bit 2} {$bit < 10} {incr bit} {
  lappend port_terms [reg_term [reg u_reg_host.held_address\[$bit\]] 0]
}
set port_signal [and_tree eco_port $port_terms]
set clear_signal [and_tree eco_flag_clear [list $port_signal \
  [reg_term [reg u_reg_host.held_address\[1\]] 1] [reg_term [reg u_reg_host.held_write] 1]]]

# The flop is a spare on a clk_core leaf. It has only QN, so it stores the
# complement of the next flag and its QN is the flag itself.
set core_flops {}
foreach inst $spare_pool {
  if {[string match SDFH* [[$inst getMaster] getName]] && [flop_clock $inst] ne "clk_core"} {
    continue
  }
  lappend core_flops $inst
}
set spare_pool $core_flops
lassign [wanted_point {} $flag_points] flag_x flag_y
lassign [take_spare DFF $flag_x $flag_y] flag_inst
set flag_name [$flag_inst getName]
set flag_net [pin_net $flag_inst QN]
set flag_signal [list $flag_net 0]

# Stored value: reset | ~(flag & ~clear) & (late_step == 0)
set keep_signal [and_tree eco_flag_keep [list $flag_signal \
  [list [lindex $clear_signal 0] [expr {1 - [lindex $clear_signal 1]}]]]]
set idle_terms [list [list [lindex $keep_signal 0] [expr {1 - [lindex $keep_signal 1]}]]]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend idle_terms [reg_term [reg u_reg_core.late_step\[$bit\]] 0]
}
set idle_signal [and_tree eco_flag_idle $idle_terms]
set stored_complement [and_tree eco_flag_next [list \
  [list [lindex $reset_signal 0] [expr {1 - [lindex $reset_signal 1]}]] \
  [list [lindex $idle_signal 0] [expr {1 - [lindex $idle_signal 1]}]]]]
set stored_net [signal_net eco_flag_d $stored_complement 1]
apply_flop $flag_name [$stored_net getName]
lappend patch_steps [list flop $flag_name [$stored_net getName]]
lappend patch_gates [list [$flag_net getName] DFF $flag_name [[$flag_inst getMaster] getName] \
  [list [$stored_net getName]] $flag_x $flag_y]
lappend endpoint_groups flag [list $flag_name/D]
lappend slack_before flag INF INF

# STATUS bit 24: the old read data or the flag on a read of word 1
set status_signal [and_tree eco_status [list $port_signal \
  [reg_term [reg u_reg_host.held_address\[1\]] 0] [reg_term [reg u_reg_host.held_write] 0] $flag_signal]]
set read_signal [and_tree eco_read [list [list [pin_net [reg u_reg_core.read_data\[24\]] D] 1] \
  [list [lindex $status_signal 0] [expr {1 - [lindex $status_signal 1]}]]]]
set read_net [signal_net eco_read_data $read_signal 1 $flag_points]
move_pin [[reg u_reg_core.read_data\[24\]] findITerm D] $read_net
puts "eco: [llength $patch_gates] gates, $sign_moves sign pins moved"

# Loads of the new gates
set heaviest 0
foreach gate $patch_gates {
  set loads [llength [net_loads [$block findNet [lindex $gate 0]]]]
  if {$loads > $heaviest} {
    set heaviest $loads
    set heaviest_gate [lindex $gate 0]
  }
}
puts "eco: the most loaded new gate ($heaviest_gate) drives $heaviest pins"
if {$heaviest > 10} {
  error "eco: $heaviest_gate drives $heaviest pins"
}

write_patch $out_dir/patch.tcl.new
write_endpoint_groups $out_dir/endpoints.tcl $endpoint_groups

# Proof by simulation: the gated beat bits clear on a stale partial, the
# status bit and the flag follow the patched RTL, and every other endpoint is
# as before
sim_prepare
sim_run
set after [sim_endpoints]

proc address_is {word} {
  set match $::sim_mask
  for {set bit 0} {$bit < 10} {incr bit} {
    set state [get_state [reg u_reg_host.held_address\[$bit\]]]
    set match [expr {$match & (($word >> $bit) & 1 ? $state : $::sim_mask ^ $state)}]
  }
  return $match
}
set serve [expr {[get_state [reg u_reg_core.u_request_sync.stage2]] & ($sim_mask ^ [get_state [reg u_reg_core.acknowledge]])}]
set write [get_state [reg u_reg_host.held_write]]
set flag [expr {$sim_mask ^ [get_state $flag_inst]}]
set clear [expr {$serve & $write & [address_is 3]}]
set late 0
for {set bit 0} {$bit < 3} {incr bit} {
  set late [expr {$late | [get_state [reg u_reg_core.late_step\[$bit\]]]}]
}
set next [expr {($sim_mask ^ $reset_pattern) & (($flag & ($sim_mask ^ $clear)) | $late)}]

set expected $before
foreach pin [concat $sign_pins [list $count_pin]] {
  dict set expected $pin [expr {[dict get $before $pin] & ($sim_mask ^ $stale)}]
}
dict set expected $read_pin [expr {[dict get $before $read_pin] | ($serve & ($sim_mask ^ $write) & [address_is 1] & $flag)}]
dict set expected [bare_name $flag_name]/D [expr {$sim_mask ^ $next}]
set faults {}
dict for {endpoint value} $expected {
  if {![dict exists $after $endpoint] || [dict get $after $endpoint] != $value} {
    lappend faults $endpoint
  }
}
if {[llength $faults] > 0} {
  error "eco: [llength $faults] endpoints differ from revision B, such as [join [lrange $faults 0 4] {, }]"
}
puts "eco: simulation of $patterns patterns ([ones $stale] stale partials, [ones $clear] clears, [ones [expr {$serve & ($sim_mask ^ $write) & [address_is 1]}]] status reads) matches revision B at [dict size $after] endpoints"

# Timing after the patch, with the new wires estimated from placement
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $eco_rev_a/eco.spef
}
set slack_estimate [group_slacks $endpoint_groups]

file rename -force $out_dir/patch.tcl.new $out_dir/patch.tcl
source $eco_dir/report.tcl
write_mapping_report $out_dir/mapping.rpt $slack_before $slack_estimate {
  merge {u_merge.beat_data*}
  register {u_reg_core.*}
}
