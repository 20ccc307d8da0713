# Revision B mapping of the cluster: the stale partial on the egress write data
# and the sticky late flag in u_reg_core, from spares on the routed revision A
# layout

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

# Egress SRAM write data pin of a beat bit
proc write_pin {bit} {
  set name [format {u_egress.g_sram[%d].u_sram.u_ram} [expr {$bit / 64}]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no egress SRAM $name"
  }
  return [$inst findITerm [format {wdata_in[%d]} [expr {$bit % 64}]]]
}

# Beat fields from bit 0: min, max, sum (64), first, last, count. A stale
# partial clears bit 31 of min, max and first, bits 95 to 127 of the sum and
# bit 0 of the count on the way into the egress SRAMs.
set cleared_bits {31 63}
for {set bit 95} {$bit < 128} {incr bit} {
  lappend cleared_bits $bit
}
lappend cleared_bits 159 192
set compared_bits {248 249}
for {set bit 160} {$bit < 192} {incr bit} {
  lappend compared_bits $bit
}

set flag_points [list [pin_point [reg u_reg_core.read_data\[24\]] D]]
set read_pin [bare_name [[reg u_reg_core.read_data\[24\]] getName]]/D

set pin_names [lmap bit $cleared_bits {iterm_name [write_pin $bit]}]
set endpoint_groups [list sign [lrange $pin_names 0 end-1] \
  count [lrange $pin_names end end] \
  compared [lmap bit $compared_bits {iterm_name [write_pin $bit]}] \
  status [list [[reg u_reg_core.read_data\[24\]] getName]/D]]

# Timing of the changed paths before the patch, on extracted wires
set slack_before [group_slacks $endpoint_groups]

# Stimulus
#
# The beat register holds random beats of every kind, mostly partials. Half of
# them carry the stale marker in last, and a third of all have one bit of last
# flipped, so that the compare also sees near misses. The register port sees
# the addresses around STATUS and LATE_CLEAR, with the serve, the write flag
# and the late steps each often on and off.
set patterns $sim_width
set beats {}
set mask [expr {~((0xffffffff << 160) | (3 << 248)) & ((1 << 250) - 1)}]
for {set p 0} {$p < $patterns} {incr p} {
  set beat 0
  for {set word 0} {$word < 8} {incr word} {
    set beat [expr {$beat | (int(rand() * 4294967296.0) << (32 * $word))}]
  }
  set last [expr {rand() < 0.5 ? 0x80000000 : int(rand() * 4294967296.0)}]
  if {rand() < 0.33} {
    set last [expr {$last ^ (1 << int(rand() * 32))}]
  }
  set kind [expr {rand() < 0.6 ? 1 : int(rand() * 4)}]
  lappend beats [expr {($beat & $mask) | ($last << 160) | ($kind << 248)}]
}
for {set bit 0} {$bit < 250} {incr bit} {
  set_state [beat_reg $bit] [pack $beats $bit]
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

# Stale partials of the stimulus, from the register states
set stale $sim_mask
foreach bit $compared_bits {
  set state [get_state [beat_reg $bit]]
  set stale [expr {$stale & ($bit == 191 || $bit == 248 ? $state : $sim_mask ^ $state)}]
}
proc ones {value} {
  set count 0
  for {set p 0} {$p < $::sim_width} {incr p} {
    incr count [expr {($value >> $p) & 1}]
  }
  return $count
}
set partial [expr {[get_state [beat_reg 248]] & ($sim_mask ^ [get_state [beat_reg 249]])}]
puts "eco: [ones $partial] patterns hold a partial, [ones $stale] of them stale"
if {[ones $stale] == 0 || [ones [expr {$partial & ($sim_mask ^ $stale)}]] == 0} {
  error "eco: the stimulus does not exercise the stale partial"
}

# Every cleared bit reaches its SRAM pin from the register, with no other
# logic on the way, so the pin can take the gated copy of the register's QN
foreach bit $cleared_bits {
  lassign [reg_output [beat_reg $bit]] net polarity
  set pin [iterm_name [write_pin $bit]]
  set state [get_state [beat_reg $bit]]
  if {$polarity != 1 || [dict get $before $pin] != $state} {
    error "eco: $pin does not follow beat bit $bit"
  }
}

# Other nets the patch reads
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

# Stale compare of the registered beat: kind 1 and the marker in last. The
# terms are ordered by place, so that the first levels pair neighbours.
set terms {}
foreach bit $compared_bits {
  lassign [pin_point [beat_reg $bit] QN] x y
  lappend terms [list $x $y [reg_term [beat_reg $bit] [expr {$bit == 191 || $bit == 248}]]]
}
set terms [lmap term [lsort -integer -index 0 $terms] {lindex $term 2}]
lassign [and_tree eco_stale $terms] stale_net stale_polarity

# Gated write data
#
# The SRAM pins are grouped by place. The compare feeds two trunk buffers, each
# trunk the drivers of up to four groups, and every pin takes NOR2(QN, stale)
# of its bit from its group's driver.
set write_iterms [lmap bit $cleared_bits {write_pin $bit}]
set bit_of [dict create]
foreach bit $cleared_bits iterm $write_iterms {
  dict set bit_of [iterm_name $iterm] $bit
}
set groups [load_groups $write_iterms $gate_fanout]
set centres [lmap group $groups {lindex [wanted_point {} [lmap iterm $group {iterm_point $iterm}]] 0}]
set order [lsort -integer -indices $centres]
set half [expr {([llength $groups] + 1) / 2}]
set trunks [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]
foreach members $trunks side {0 1} {
  set points {}
  foreach index $members {
    lappend points {*}[lmap iterm [lindex $groups $index] {iterm_point $iterm}]
  }
  set trunk [add_gate eco_stale_trunk_$side BUF [list $stale_net] $points]
  foreach index $members {
    set group [lindex $groups $index]
    set points [lmap iterm $group {iterm_point $iterm}]
    set function [expr {$stale_polarity ? "INV" : "BUF"}]
    set drive [add_gate eco_stale_drive_$index $function [list $trunk] $points]

    # The pin counts four times in the gate's wanted point, so the gate stands
    # by the SRAM. The register's long wire then falls on the bit's own path,
    # which has the slack, and not on the compare's.
    foreach iterm $group {
      set bit [dict get $bit_of [iterm_name $iterm]]
      set source [lindex [reg_output [beat_reg $bit]] 0]
      set gated [add_gate eco_write_$bit NOR2 [list $source $drive] [lrepeat 4 [iterm_point $iterm]]]
      move_pin $iterm $gated
    }
  }
}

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
puts "eco: [llength $patch_gates] gates, [llength $groups] groups of SRAM pins on two trunks"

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

# Proof by simulation: the gated write data bits clear on a stale partial,
# the status bit and the flag follow the patched RTL, and every other endpoint
# is as before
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
foreach pin $pin_names {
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
  beat {u_merge.beat_data*}
  register {u_reg_core.*}
}
