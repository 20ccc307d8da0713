# Revision B mapping of the cluster: the stale partial, marked in bit 250 of
# the egress buffer word and cleared after the output register, and the sticky
# late flag in u_reg_core, from spares on the routed revision A layout

source [file join [file dirname [info script]] common.tcl]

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

proc output_reg {bit} {
  return [reg u_egress.output_data\[$bit\]]
}

# The buffer that drives an output port
proc port_driver {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL" || [buffer_kind [$driver getInst]] != 0} {
    error "eco: port $name is not driven by a buffer"
  }
  return [$driver getInst]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no input"
}

# Beat fields from bit 0: min, max, sum (64), first, last, count. A stale
# partial clears bit 31 of min, max and first, bits 95 to 127 of the sum and
# bit 0 of the count. The compare over kind and last is stored in bit 250 of
# the buffer word (SRAM 3, bit 58), and the bits are cleared on m_axis_tdata.
set cleared_bits {31 63}
for {set bit 95} {$bit < 128} {incr bit} {
  lappend cleared_bits $bit
}
lappend cleared_bits 159 192
set compared_bits {248 249}
for {set bit 160} {$bit < 192} {incr bit} {
  lappend compared_bits $bit
}
set stale_bit 250
set stale_write [write_pin $stale_bit]
set stale_read [[$stale_write getInst] findITerm [format {rdata_out[%d]} [expr {$stale_bit % 64}]]]
if {[$stale_write getNet] eq "NULL" || ![tie_net [$stale_write getNet]]} {
  error "eco: [iterm_name $stale_write] is not tied in revision A"
}
if {[$stale_read getNet] eq "NULL" || [llength [net_loads [$stale_read getNet]]] > 0} {
  error "eco: [iterm_name $stale_read] is read in revision A"
}
set prefetch_gate [[ord::get_db_block] findInst u_egress.u_prefetch_gate.u_icg]
set output_gate [[ord::get_db_block] findInst u_egress.u_output_gate.u_icg]
if {$prefetch_gate eq "NULL" || $output_gate eq "NULL"} {
  error "eco: the egress clock gates are missing"
}

# Leaf nets of a clock gate's tree, the nets that reach flops' clock pins, as
# {net x y} with the middle of their flops
proc gated_leaves {gate} {
  set leaves {}
  set todo [list [pin_net $gate GCLK]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set points {}
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[buffer_kind $inst] == 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
        continue
      }
      if {[buffer_kind $inst] == 1} {
        error "eco: an inverter in the tree of [$gate getName]"
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend points [iterm_point $iterm]
      }
    }
    if {[llength $points] > 0} {
      lappend leaves [list $net {*}[wanted_point {} $points]]
    }
  }
  if {[llength $leaves] == 0} {
    error "eco: no flops behind [$gate getName]"
  }
  return $leaves
}

# A spare flop's clock pin moves to the nearest leaf of a gated tree, and the
# flop moves in the scan chain to stand after a design flop of that leaf.
#
# The gated leaves clock about 30 ps before the clk_core leaves at the fast
# corner, and a flop far from its leaf clocks later. Left in its chain, a
# moved flop shifted into, or from, a neighbour on another leaf: in trials
# that missed hold by up to 7.7 ps. So the flop leaves its chain, whose two
# sides join, and enters the chain after the nearest design flop of its new
# leaf, so that it shifts from a flop of the same leaf. The scan shift check
# proves the new chains.
set moved_flops {}
set scan_touched {}

# The scan inputs that a net reaches through buffers only
proc scan_inputs {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[buffer_kind $inst] == 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_to_leaf {inst leaves} {
  lassign [pin_point $inst CLK] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf [lindex $best 0]
  move_pin [$inst findITerm CLK] $leaf
  lappend ::moved_flops [list $inst $leaf]

  # out of its chain: whatever its QN fed on the scan path takes its scan input
  set qn [pin_net $inst QN]
  set old_in [pin_net $inst SI]
  foreach iterm [scan_inputs $qn] {
    lappend ::scan_touched [iterm_name $iterm]
  }
  foreach iterm [net_loads $qn] {
    move_pin $iterm $old_in
  }

  # into the chain after the nearest design flop of the leaf
  set anchor ""
  foreach iterm [net_loads $leaf] {
    set flop [$iterm getInst]
    if {$flop eq $inst || [string match spare_* [$flop getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set next [scan_inputs [pin_net $flop QN]]
    if {[llength $next] != 1} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$anchor eq "" || $distance < [lindex $anchor 1]} {
      set anchor [list $flop $distance [lindex $next 0]]
    }
  }
  if {$anchor eq ""} {
    error "eco: no design flop with one scan successor on [$leaf getName]"
  }
  set after [lindex $anchor 2]
  move_pin [$inst findITerm SI] [$after getNet]
  move_pin $after $qn
  lappend ::scan_touched [iterm_name [$inst findITerm SI]] [iterm_name $after]
}

# A free spare flop nearest to a point
proc take_flop {x y} {
  return [lindex [take_spare DFF $x $y] 0]
}

set flag_points [list [pin_point [reg u_reg_core.read_data\[24\]] D]]
set read_pin [bare_name [[reg u_reg_core.read_data\[24\]] getName]]/D

set port_names [lmap bit $cleared_bits {format {port:m_axis_tdata[%d]} $bit}]
set endpoint_groups [list cleared $port_names \
  stale_bit [list [iterm_name $stale_write]] \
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

# Every cleared bit leaves through a buffer whose input carries the output
# register's bit, so that the buffer can take the gated copy of the
# register's QN instead
foreach bit $cleared_bits {
  lassign [reg_output [output_reg $bit]] net polarity
  set buffer [port_driver m_axis_tdata\[$bit\]]
  set input [[buffer_input $buffer] getNet]
  if {$polarity != 1 || $::sim_value([$input getName]) != [get_state [output_reg $bit]]} {
    error "eco: the buffer of m_axis_tdata\[$bit\] does not carry output_data\[$bit\]"
  }
}

set stale_read_net [$stale_read getNet]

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

# Spare flops on clk_core leaves only, and none that ends a chain. A taken
# flop leaves its chain for a gated leaf, and the patch moves cell pins
# only, so a scan output port that it drives would keep it as its driver.
proc ends_chain {inst} {
  set todo [list [pin_net $inst QN]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[buffer_kind $load] == 0} {
        lappend todo [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Nor one with a long scan link on either side: when a taken flop leaves its
# chain its two links join into one, which is timed at the core clock in
# func mode. Joined, the links around one flop ran from spare_22_0 to
# spare_25_0 through 17 buffers and missed setup by 106 ps at sign-off.
proc scan_neighbours {inst} {
  set found {}
  foreach iterm [scan_inputs [pin_net $inst QN]] {
    lappend found [$iterm getInst]
  }
  set net [pin_net $inst SI]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[buffer_kind $source] != 0} {
      lappend found $source
      break
    }
    set net [[$source findITerm A] getNet]
  }
  return $found
}

proc long_scan_link {inst reach} {
  lassign [$inst getLocation] x y
  foreach neighbour [scan_neighbours $inst] {
    lassign [$neighbour getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) > $reach} {
      return 1
    }
  }
  return 0
}

set scan_reach [ord::microns_to_dbu 40.0]
set core_flops {}
foreach inst $spare_pool {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && ([flop_clock $inst] ne "clk_core" || [ends_chain $inst] || [long_scan_link $inst $scan_reach])} {
    continue
  }
  lappend core_flops $inst
}
set spare_pool $core_flops

# A spare flop taken from the pool gets its D net. It has only QN, which holds
# the complement of D.
proc set_flop_input {inst d_net x y} {
  apply_flop [$inst getName] [$d_net getName]
  lappend ::patch_steps [list flop [$inst getName] [$d_net getName]]
  lappend ::patch_gates [list [[pin_net $inst QN] getName] DFF [$inst getName] [[$inst getMaster] getName] \
    [list [$d_net getName]] $x $y]
}

# Cleared bits
#
# Each cleared bit leaves through a buffer beside its port. That buffer takes
# the bit while the output flag is low: NOR2(QN, flag) of the bit's output
# register, or NAND2 of the buffer's old input and the flag's complement with
# an inverter after it. The 37 registers and buffers stand within 25 um, and
# the nearest spare sets are 10 to 80 um away, so these gates are taken first,
# each nearest to the middle of its register and buffer. NOR2x1, AOI22x1 and
# OAI22x1 with their inputs paired serve as NOR2. The stale flags' logic is
# built after them.
dict lappend gate_forms NOR2 OAI22x1_ASAP7_75t_R 8 {A1 0 B1 0 A2 1 B2 1}

# Nearest free spare for a function, left in the pool: {inst pins cost}
proc nearest_spare {function x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach {master penalty pins} [dict get $::gate_forms $function] {
    foreach inst $::spare_pool {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      lassign [$inst getLocation] sx sy
      set cost [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu) + $penalty}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $inst $pins $cost]
      }
    }
  }
  return $best
}

proc claim_spare {spare} {
  set ::spare_pool [lsearch -all -inline -not -exact $::spare_pool [lindex $spare 0]]
  return [lrange $spare 0 1]
}

# Where a bit's gate is wanted: midway between its register and its buffer
set wanted [dict create]
foreach bit $cleared_bits {
  set buffer_in [buffer_input [port_driver m_axis_tdata\[$bit\]]]
  lassign [pin_point [output_reg $bit] QN] rx ry
  lassign [iterm_point $buffer_in] bx by
  dict set wanted $bit [list $buffer_in [expr {($rx + $bx) / 2}] [expr {($ry + $by) / 2}]]
}

# A gate beside its bit is taken in three passes, each bit and spare pair
# in order of distance: a NOR2 within near_limit um; else the bit's buffer
# input, which carries the bit, into NAND2 with the flag's complement and an
# inverter, both within pair_limit um; else the nearest NOR2 at any distance.
set near_limit 25.0
set pair_limit 45.0
proc closest_pairs {bits functions limit} {
  set taken {}
  set left $bits
  while {[llength $left] > 0} {
    set best ""
    foreach bit $left {
      lassign [dict get $::wanted $bit] buffer_in x y
      # each function from the spares that the ones before it left
      set spares {}
      set cost 0
      set pool $::spare_pool
      foreach function $functions {
        set spare [nearest_spare $function $x $y]
        if {$spare eq ""} {
          set spares ""
          break
        }
        lappend spares $spare
        set cost [expr {max($cost, [lindex $spare 2])}]
        set ::spare_pool [lsearch -all -inline -not -exact $::spare_pool [lindex $spare 0]]
      }
      set ::spare_pool $pool
      if {$spares eq "" || $cost > $limit} {
        continue
      }
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $bit $cost $spares]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best bit cost spares
    lassign [dict get $::wanted $bit] buffer_in x y
    lappend taken [list $bit $buffer_in [lmap spare $spares {claim_spare $spare}] $x $y]
    set left [lsearch -all -inline -not -exact $left $bit]
  }
  return [list $taken $left]
}
lassign [closest_pairs $cleared_bits NOR2 $near_limit] nor_gating left
lassign [closest_pairs $left {NAND2 INV} $pair_limit] nand_gating left
lassign [closest_pairs $left NOR2 1e9] far_gating left
if {[llength $left] > 0} {
  error "eco: no gate for cleared bits $left"
}
set nor_gating [concat $nor_gating $far_gating]
puts "eco: cleared bits: [llength $nor_gating] NOR2 gates ([llength $far_gating] beyond $near_limit um), [llength $nand_gating] NAND2 and inverter pairs within $pair_limit um"

# Groups are halved across their wider spread until each drives at most the
# limit of pins; a gate with paired inputs counts twice.
proc pin_groups {items limit} {
  set pins [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
  if {$pins <= $limit} {
    return [list [lmap item $items {lindex $item 0}]]
  }
  set points [lmap item $items {iterm_point [lindex $item 0]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 2 [lmap item $items point $points {list {*}$item [lindex $point $axis]}]]
  set low {}
  set count 0
  while {$count < $pins / 2} {
    set item [lindex $keyed [llength $low]]
    lappend low [lrange $item 0 1]
    incr count [lindex $item 1]
  }
  set high [lmap item [lrange $keyed [llength $low] end] {lrange $item 0 1}]
  return [concat [pin_groups $low $limit] [pin_groups $high $limit]]
}

# The output flag is cloned: one spare flop beside each group of gates of one
# spare set whose flag inputs come to at most 8 pins, so that each QN drives
# its group directly, or through one inverter. Each clone holds the
# complement of the output flag, so that its QN is the flag: a group of NOR2
# gates takes the QN, and a group of NAND2 gates the complement from an
# inverter beside it. The prefetch flag is one flop with bit 250 at its D, so
# it holds the flag as the RTL's register does. Sign-off's equivalence check
# found no partner for a flag flop that held the complement of its RTL
# register behind a clock gate, while it paired one of the same polarity. An
# inverter before each group of NOR2 gates, for clones that hold the flag,
# cost about 75 ps at the ports (-54.2 ps in a trial), so the clones hold the
# complement and the patched RTL has the output register keep it too
# (output_kept). Each flag flop moves from its clk_core
# leaf to the nearest leaf of its register's clock gate, so that it loads
# with the register's data, as the RTL has it:
#   prefetch flag <= bit 250                                   (prefetch_clk)
#   output flag   <= prefetch_valid ? prefetch flag : bit 250  (output_clk)
proc gate_groups {gating limit} {
  set items {}
  set entry_of [dict create]
  foreach entry $gating {
    lassign [lindex $entry 2 0] inst pins
    lappend items [list [lindex [$inst getITerms] 0] [expr {[llength $pins] / 4}]]
    dict set entry_of [$inst getName] $entry
  }
  # gates of one spare set stand together; a set's gates are halved when
  # they come to more than the limit
  set by_set [dict create]
  foreach item $items {
    regexp {^spare_(\d+)_} [[[lindex $item 0] getInst] getName] -> set_index
    dict lappend by_set $set_index $item
  }
  set groups {}
  dict for {set_index members} $by_set {
    lappend groups {*}[pin_groups $members $limit]
  }
  return [lmap group $groups {
    lmap iterm $group {dict get $entry_of [[$iterm getInst] getName]}
  }]
}
set output_leaves [gated_leaves $output_gate]
set prefetch_leaves [gated_leaves $prefetch_gate]
# The prefetch flag first: the free spare flop nearest to any prefetch leaf
set best ""
foreach leaf $prefetch_leaves {
  lassign [nearest_spare DFF [lindex $leaf 1] [lindex $leaf 2]] inst pins cost
  if {$best eq "" || $cost < [lindex $best 2]} {
    set best [list [lindex $leaf 1] [lindex $leaf 2] $cost]
  }
}
set prefetch_flag [take_flop [lindex $best 0] [lindex $best 1]]
clock_to_leaf $prefetch_flag $prefetch_leaves
set clones {}
foreach kind {nor nand} {
  foreach group [gate_groups [set ${kind}_gating] 8] {
    lassign [wanted_point {} [lmap entry $group {list [lindex $entry 3] [lindex $entry 4]}]] x y
    set flop [take_flop $x $y]
    clock_to_leaf $flop $output_leaves
    lappend clones [list $flop $kind $group $x $y]
  }
}
set clone_of [dict create]
foreach clone $clones {
  lassign $clone inst kind group
  set flag_net [pin_net $inst QN]
  if {$kind eq "nand"} {
    set flag_n [add_gate eco_stale_n_[llength [dict keys $clone_of]] INV [list $flag_net] \
      [lmap entry $group {list [lindex $entry 3] [lindex $entry 4]}]]
  }
  foreach entry $group {
    lassign $entry bit buffer_in spares x y
    if {$kind eq "nor"} {
      set source [lindex [reg_output [output_reg $bit]] 0]
      set gated [place_gate [lindex $spares 0] eco_sent_$bit NOR2 [list $source $flag_net] $x $y]
    } else {
      set kept [place_gate [lindex $spares 0] eco_kept_$bit NAND2 [list [$buffer_in getNet] $flag_n] $x $y]
      set gated [place_gate [lindex $spares 1] eco_sent_$bit INV [list $kept] $x $y]
    }
    move_pin $buffer_in $gated
    dict set clone_of $bit [list $inst $kind]
  }
}

# The prefetch flag's D, and the select of the output flag between it and the
# clones
set clone_middle [wanted_point {} [lmap clone $clones {lrange $clone 3 4}]]
lassign [pin_point $prefetch_flag CLK] flop_x flop_y
set prefetch_flag_net [pin_net $prefetch_flag QN]
set prefetch_point [list [pin_point $prefetch_flag D]]
set_flop_input $prefetch_flag $stale_read_net $flop_x $flop_y

# A select is NAND2(NAND2(a, s), NAND2(b, ~s)). The output flag's select
# takes the complements of the prefetch flag (its QN) and of bit 250, so it
# gives the complement of the next flag, which the clones take at D.
proc select {name sel sel_n a b points} {
  set picked_a [add_gate ${name}_a NAND2 [list $a $sel] $points]
  set picked_b [add_gate ${name}_b NAND2 [list $b $sel_n] $points]
  return [add_gate $name NAND2 [list $picked_a $picked_b] $points]
}
set pick_point [list [wanted_point {} [list [lindex $prefetch_point 0] $clone_middle]]]
# The prefetch valid drives 16 pins, the SRAMs' read enables among them, and
# a wire from it to the select cost those paths 10 ps. It takes one new load
# only, an inverter beside the register.
set valid_term [reg_term [reg u_egress.prefetch_valid] 1]
set valid_tap [add_gate eco_prefetch_valid_tap INV [list [lindex $valid_term 0]] \
  [list [pin_point [reg u_egress.prefetch_valid] QN]]]
set valid_signal [list $valid_tap [expr {1 - [lindex $valid_term 1]}]]
set valid_true [signal_net eco_prefetch_valid $valid_signal 0 $pick_point]
set valid_complement [signal_net eco_prefetch_valid_n $valid_signal 1 $pick_point]
set stale_read_n [add_gate eco_stale_read_n INV [list $stale_read_net] $pick_point]
set pick_n [select eco_output_pick_n $valid_true $valid_complement $prefetch_flag_net $stale_read_n $pick_point]

# A new gate drives at most 10 pins, so with more clones than that the
# select's last NAND2 is doubled, each copy beside its half of the clones
# ordered by place
set clone_sets [list $clones]
if {[llength $clones] > 10} {
  set ordered [lsort -real -index 4 $clones]
  set half [expr {[llength $ordered] / 2}]
  set clone_sets [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
  set picked [lmap suffix {a b} {[ord::get_db_block] findNet eco_output_pick_n_$suffix}]
  set pick_second [add_gate eco_output_pick_n_2 NAND2 $picked \
    [list [wanted_point {} [lmap clone [lindex $clone_sets 1] {lrange $clone 3 4}]]]]
}
foreach clone_set $clone_sets pick [list $pick_n [expr {[llength $clone_sets] > 1 ? $pick_second : ""}]] {
  foreach clone $clone_set {
    set_flop_input [lindex $clone 0] $pick {*}[lrange $clone 3 4]
  }
}
set output_flag [lindex $clones 0 0]

# Stale compare of the registered beat: kind 1 and the marker in last. The
# terms are ordered by place, so that the first levels pair neighbours. Its
# last gate drives two buffers on the way to the SRAM, the second of which
# writes bit 250.
set terms {}
foreach bit $compared_bits {
  lassign [pin_point [beat_reg $bit] QN] x y
  lappend terms [list $x $y [reg_term [beat_reg $bit] [expr {$bit == 191 || $bit == 248}]]]
}
set terms [lmap term [lsort -integer -index 0 $terms] {lindex $term 2}]
lassign [and_tree eco_stale $terms] stale_net stale_polarity

# The compare ends about 180 um from SRAM 3 in the column, so two spare
# cells share the wire, a third and two thirds of the way. With one buffer
# two thirds of the way, the compare's last NOR2x1 drove 117 um and its slew
# reached 326 ps, over the 320 ps limit. The first is the set's INVx2, which
# drives its 60 um faster than a BUFx2: with two BUFx2 the path missed setup
# by 7.1 ps on the layout of the power recovery.
lassign [iterm_point [net_driver $stale_net]] from_x from_y
lassign [iterm_point $stale_write] to_x to_y
set near_x [expr {$from_x + ($to_x - $from_x) / 3}]
set near_y [expr {$from_y + ($to_y - $from_y) / 3}]
set far_x [expr {$from_x + 2 * ($to_x - $from_x) / 3}]
set far_y [expr {$from_y + 2 * ($to_y - $from_y) / 3}]
set stale_repeat_net [place_gate [take_spare INV $near_x $near_y] eco_stale_repeat INV [list $stale_net] $near_x $near_y]
set stale_function [expr {$stale_polarity ? "BUF" : "INV"}]
set stale_write_net [place_gate [take_spare $stale_function $far_x $far_y] eco_stale_write $stale_function \
  [list $stale_repeat_net] $far_x $far_y]
move_pin $stale_write $stale_write_net

lappend endpoint_groups flags [concat [list [$prefetch_flag getName]/D] [lmap clone $clones {format %s/D [[lindex $clone 0] getName]}]]
lappend slack_before flags INF INF

# Late flag
#
# The decode of the served address shares its first levels between the clear
# (word 3, write) and the status read (word 1, read). The core serves nothing
# while it is in reset.
set port_terms [list [reg_term [reg u_reg_core.u_request_sync.stage2] 1] [reg_term [reg u_reg_core.acknowledge] 0] \
  [list [lindex $reset_signal 0] [expr {1 - [lindex $reset_signal 1]}]] \
  [reg_term [reg u_reg_host.held_address\[0\]] 1]]
for {set bit 2} {$bit < 10} {incr bit} {
  lappend port_terms [reg_term [reg u_reg_host.held_address\[$bit\]] 0]
}
set port_signal [and_tree eco_port $port_terms]
set clear_signal [and_tree eco_flag_clear [list $port_signal \
  [reg_term [reg u_reg_host.held_address\[1\]] 1] [reg_term [reg u_reg_host.held_write] 1]]]

# The flop is a spare on a clk_core leaf. It has only QN, so it stores the
# complement of the next flag and its QN is the flag itself.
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
puts "eco: [llength $patch_gates] gates, [llength $clones] clones of the output flag"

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
set serve [expr {[get_state [reg u_reg_core.u_request_sync.stage2]] & ($sim_mask ^ [get_state [reg u_reg_core.acknowledge]]) & \
  ($sim_mask ^ $reset_pattern)}]
set write [get_state [reg u_reg_host.held_write]]
set flag [expr {$sim_mask ^ [get_state $flag_inst]}]
set clear [expr {$serve & $write & [address_is 3]}]
set late 0
for {set bit 0} {$bit < 3} {incr bit} {
  set late [expr {$late | [get_state [reg u_reg_core.late_step\[$bit\]]]}]
}
set next [expr {($sim_mask ^ $reset_pattern) & (($flag & ($sim_mask ^ $clear)) | $late)}]

# Stale flags and cleared bits
set prefetch_valid [get_state [reg u_egress.prefetch_valid]]
set prefetch_flag_value [get_state $prefetch_flag]
set stale_read_value $::sim_value([$stale_read_net getName])
set pick_value [expr {($prefetch_valid & $prefetch_flag_value) | (($sim_mask ^ $prefetch_valid) & $stale_read_value)}]

set expected $before
dict set expected [iterm_name $stale_write] $stale
dict set expected [bare_name [$prefetch_flag getName]]/D $stale_read_value
# The flag flops' clock pins carry their clock gate's output: the simulation
# gives each gate output its own random value, and the tree passes it on.
foreach moved $moved_flops {
  lassign $moved inst leaf
  set gate [expr {[lsearch -exact -index 0 $prefetch_leaves $leaf] >= 0 ? $prefetch_gate : $output_gate}]
  dict set expected [bare_name [$inst getName]]/CLK $::sim_value([[pin_net $gate GCLK] getName])
}
puts "eco: [llength $moved_flops] spare flops moved to gated leaves and restitched, [llength [lsort -unique $scan_touched]] scan inputs on changed links"
# The prefetch flag holds its flag; each clone holds the complement of the
# output flag, and its QN is the flag.
foreach clone $clones {
  lassign $clone inst kind
  dict set expected [bare_name [$inst getName]]/D [expr {$sim_mask ^ $pick_value}]
}
foreach bit $cleared_bits port $port_names {
  lassign [dict get $clone_of $bit] inst kind
  set flag_value [expr {$sim_mask ^ [get_state $inst]}]
  dict set expected $port [expr {[dict get $before $port] & ($sim_mask ^ $flag_value)}]
}
dict set expected $read_pin [expr {[dict get $before $read_pin] | ($serve & ($sim_mask ^ $write) & [address_is 1] & $flag)}]
dict set expected [bare_name $flag_name]/D [expr {$sim_mask ^ $next}]
# The scan inputs on the changed scan links are left to the scan shift check.
foreach pin $scan_touched {
  dict unset expected $pin
  dict unset after $pin
}
set faults {}
dict for {endpoint value} $expected {
  if {![dict exists $after $endpoint] || [dict get $after $endpoint] != $value} {
    lappend faults $endpoint
  }
}
if {[llength $faults] > 0} {
  error "eco: [llength $faults] endpoints differ from revision B, such as [join [lrange $faults 0 4] {, }]"
}
puts "eco: simulation of $patterns patterns ([ones $stale] stale partials, [ones $pick_value] stale words picked for the output register, [ones $clear] clears, [ones [expr {$serve & ($sim_mask ^ $write) & [address_is 1]}]] status reads) matches revision B at [dict size $after] endpoints"

# Timing after the patch, with the new wires estimated from placement
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $eco_rev_a/recover.spef
}
set slack_estimate [group_slacks $endpoint_groups]

file rename -force $out_dir/patch.tcl.new $out_dir/patch.tcl
source $eco_dir/report.tcl
write_mapping_report $out_dir/mapping.rpt $slack_before $slack_estimate {
  beat {u_merge.beat_data*}
  egress {u_egress.output_data*}
  register {u_reg_core.*}
}
