# Shared procedures of the revision B ECO: net queries, logic simulation, spare
# cells and the patch itself

source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

set eco_dir [file normalize [file dirname [info script]]]
set eco_rev_a $::env(ECO_REV_A)

proc bare_name {name} {
  return [string map {\\ {}} $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Instances whose bare name matches a glob pattern, in name order
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [bare_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc iterm_name {iterm} {
  return "[bare_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net on a cell's output, or an empty string
proc inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Library functions

proc lib_function {master pin} {
  set key $master/$pin
  if {![info exists ::lib_functions($key)]} {
    set lib_pin [get_lib_pins -quiet */$key]
    set ::lib_functions($key) [expr {[llength $lib_pin] ? [get_property [lindex $lib_pin 0] function] : ""}]
  }
  return $::lib_functions($key)
}

# A buffer or inverter: one input, and an output that is that input or its
# complement. Returns 0 for a buffer, 1 for an inverter and -1 otherwise.
proc buffer_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return -1
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return -1
  }
  set function [string map {" " ""} [lib_function [$master getName] [lindex $outputs 0]]]
  set input [lindex $inputs 0]
  if {$function eq $input || $function eq "($input)"} {
    return 0
  }
  if {$function eq "!$input" || $function eq "(!$input)" || $function eq "!($input)"} {
    return 1
  }
  return -1
}

# Logic simulation
#
# Every net carries sim_width random patterns as one integer. Sequential
# cells, macros and input ports are sources. A combinational cell is one whose
# outputs have Liberty functions of its own inputs only.

set sim_width 512
set sim_mask [expr {(1 << $sim_width) - 1}]
expr {srand(1)}

# Liberty function to a Tcl expression over the integers of the pins
proc function_expr {function pins} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|'} $function]
  set out ""
  set pending_not 0
  set nots {}
  foreach token $tokens {
    switch -- $token {
      "!" { incr pending_not }
      "(" {
        lappend nots $pending_not
        set pending_not 0
        append out "("
      }
      ")" {
        append out ")"
        set count [lindex $nots end]
        set nots [lrange $nots 0 end-1]
        for {set n 0} {$n < $count} {incr n} {
          set out [inverted_tail $out]
        }
      }
      "*" { append out " & " }
      "+" { append out " | " }
      "^" { append out " ^ " }
      default {
        if {$token ni $pins} {
          return ""
        }
        set operand "\$v($token)"
        for {set n 0} {$n < $pending_not} {incr n} {
          set operand "(\$::sim_mask ^ $operand)"
        }
        set pending_not 0
        append out $operand
      }
    }
  }
  return $out
}

# Wraps the last parenthesized group of an expression in a complement
proc inverted_tail {text} {
  set depth 0
  for {set i [expr {[string length $text] - 1}]} {$i >= 0} {incr i -1} {
    set c [string index $text $i]
    if {$c eq ")"} {
      incr depth
    } elseif {$c eq "("} {
      incr depth -1
      if {$depth == 0} {
        return "[string range $text 0 [expr {$i - 1}]](\$::sim_mask ^ [string range $text $i end])"
      }
    }
  }
  error "eco: unbalanced function"
}

# Output functions of a master as {pin expression ...}, or {} for a source
proc master_model {master} {
  set name [$master getName]
  if {[info exists ::master_models($name)]} {
    return $::master_models($name)
  }
  set model {}
  if {![$master isBlock]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    foreach pin $outputs {
      set function [lib_function $name $pin]
      set expression [expr {$function eq "" ? "" : [function_expr $function $inputs]}]
      if {$expression eq ""} {
        set model {}
        break
      }
      lappend model $pin $expression
    }
  }
  set ::master_models($name) $model
  return $model
}

# Combinational instances in topological order, each as
# {name {pin net ...} {pin expression net ...}}
proc sim_prepare {} {
  set block [ord::get_db_block]
  set comb {}
  foreach inst [$block getInsts] {
    if {[llength [master_model [$inst getMaster]]] > 0} {
      lappend comb $inst
    }
  }
  set waiting [dict create]
  set users [dict create]
  set ready {}
  foreach inst $comb {
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && [llength [master_model [[$driver getInst] getMaster]]] > 0} {
        incr count
        dict lappend users [[$driver getInst] getName] $inst
      }
    }
    dict set waiting [$inst getName] $count
    if {$count == 0} {
      lappend ready $inst
    }
  }
  set ::sim_order {}
  set ::sim_plan {}
  while {[llength $ready] > 0} {
    set inst [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    lappend ::sim_order $inst
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        lappend inputs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    set outputs {}
    foreach {pin expression} [master_model [$inst getMaster]] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend outputs $expression [$net getName]
      }
    }
    lappend ::sim_plan $inputs $outputs
    if {[dict exists $users [$inst getName]]} {
      foreach user [dict get $users [$inst getName]] {
        set left [expr {[dict get $waiting [$user getName]] - 1}]
        dict set waiting [$user getName] $left
        if {$left == 0} {
          lappend ready $user
        }
      }
    }
  }
  if {[llength $::sim_order] != [llength $comb]} {
    set stuck {}
    dict for {name left} $waiting {
      if {$left > 0} {
        lappend stuck [bare_name $name]
      }
    }
    error "eco: combinational loop through [llength $stuck] cells, such as [join [lrange [lsort $stuck] 0 9] {, }]"
  }

  set ::sim_sources_plan {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[llength [master_model $master]] > 0} {
      continue
    }
    set name [$master getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match TIELO* $name]} {
        set kind low
      } elseif {[string match TIEHI* $name]} {
        set kind high
      } elseif {$pin eq "QN"} {
        set kind inverted
      } elseif {$pin eq "Q"} {
        set kind true
      } else {
        set kind other
      }
      lappend ::sim_sources_plan [[$iterm getNet] getName] $kind [$inst getName] $pin
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend ::sim_sources_plan [[$bterm getNet] getName] port [$bterm getName] ""
    }
  }
}

# Random source values, seeded, so that two runs see the same patterns
proc sim_random {key} {
  if {![info exists ::sim_sources($key)]} {
    set value 0
    for {set word 0} {$word < $::sim_width / 32} {incr word} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    set ::sim_sources($key) $value
  }
  return $::sim_sources($key)
}

# Register state: the pattern of what a flop holds; its QN is the complement
proc set_state {inst value} {
  set ::sim_sources(state:[$inst getName]) $value
}

proc get_state {inst} {
  return [sim_random state:[$inst getName]]
}

# Values of every signal net. A tie-low cell gives 0 and a tie-high cell 1.
proc sim_run {} {
  array unset ::sim_value
  set ::sim_value() 0
  foreach {net kind owner pin} $::sim_sources_plan {
    switch -- $kind {
      low { set value 0 }
      high { set value $::sim_mask }
      inverted { set value [expr {$::sim_mask ^ [sim_random state:$owner]}] }
      true { set value [sim_random state:$owner] }
      port { set value [sim_random port:$owner] }
      default { set value [sim_random out:$owner/$pin] }
    }
    set ::sim_value($net) $value
  }
  foreach {inputs outputs} $::sim_plan {
    foreach {pin net} $inputs {
      set v($pin) $::sim_value($net)
    }
    foreach {expression net} $outputs {
      set ::sim_value($net) [expr $expression]
    }
    array unset v
  }
}

# Values seen by every sequential input pin and output port
proc sim_endpoints {} {
  set block [ord::get_db_block]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[llength [master_model [$inst getMaster]]] > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set seen [iterm_name $iterm] $::sim_value([[$iterm getNet] getName])
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set seen port:[$bterm getName] $::sim_value([[$bterm getNet] getName])
    }
  }
  return $seen
}

# Nets whose value equals a pattern or its complement, as {net polarity}
# with polarity 1 for the complement
proc nets_carrying {pattern} {
  set inverse [expr {$::sim_mask ^ $pattern}]
  set found {}
  foreach name [lsort [array names ::sim_value]] {
    if {$name eq ""} {
      continue
    }
    if {$::sim_value($name) == $pattern} {
      lappend found [list $name 0]
    } elseif {$::sim_value($name) == $inverse} {
      lappend found [list $name 1]
    }
  }
  return $found
}

# Spare cells
#
# A spare is free while every signal input is on a tie net and its output
# drives nothing. A spare flop is free while its D is tied.

proc tie_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$pin eq "D" && ($net eq "NULL" || ![tie_net $net])} {
        return 0
      }
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![tie_net $net])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [net_loads $net]] > 0} {
      return 0
    }
  }
  return 1
}

proc spare_pool {} {
  set pool {}
  foreach inst [insts_matching spare_*] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    if {[spare_free $inst]} {
      lappend pool $inst
    }
  }
  return $pool
}

# Gate functions and the spare masters that serve them, as
# {master cost {function pin -> input index}}. A paired AOI22 is a NOR2, a
# paired OAI22 a NAND2, and an XNOR2 with one input left tied is an inverter.
# AOI22 with four inputs is ~(A1 & A2 | B1 & B2), a two-way select when B2 is
# the complement of A2.
set gate_forms {
  NAND2 {
    NAND2x1_ASAP7_75t_R 0 {A 0 B 1}
    OAI22x1_ASAP7_75t_R 6 {A1 0 A2 0 B1 1 B2 1}
  }
  NOR2 {
    NOR2x1_ASAP7_75t_R 0 {A 0 B 1}
    AOI22x1_ASAP7_75t_R 6 {A1 0 A2 0 B1 1 B2 1}
  }
  AOI22 {
    AOI22x1_ASAP7_75t_R 0 {A1 0 A2 1 B1 2 B2 3}
  }
  INV {
    INVx2_ASAP7_75t_R 0 {A 0}
    XNOR2x1_ASAP7_75t_R 12 {A 0}
    NAND2x1_ASAP7_75t_R 12 {A 0 B 0}
    NOR2x1_ASAP7_75t_R 12 {A 0 B 0}
  }
  BUF {
    BUFx2_ASAP7_75t_R 0 {A 0}
  }
  XNOR2 {
    XNOR2x1_ASAP7_75t_R 0 {A 0 B 1}
  }
  DFF {
    SDFHx1_ASAP7_75t_R 0 {D 0}
  }
}

# Nearest free spare that serves a function, from a point in DBU. The cost
# of a stand-in master is counted as microns of distance.
proc take_spare {function x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e30
  foreach {master penalty pins} [dict get $::gate_forms $function] {
    foreach inst $::spare_pool {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      lassign [$inst getLocation] sx sy
      set cost [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu) + $penalty}]
      if {$cost < $best_cost} {
        set best [list $inst $pins]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare left for $function"
  }
  set ::spare_pool [lsearch -all -inline -not -exact $::spare_pool [lindex $best 0]]
  return $best
}

# Patch
#
# A patch is a list of steps, each applied at once to the database, so that
# later queries and the simulation see it:
#   gate NAME FUNCTION INPUT_NETS    a spare takes a function, output net NAME
#   move INST PIN NET                an existing pin goes to another net
# The steps are also written as a script for the rewire stage.

set patch_steps {}
set patch_gates {}
set patch_moves {}

proc net_point {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return {0 0}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Middle of the input nets' drivers and of the points given
proc wanted_point {inputs points} {
  set xs {}
  set ys {}
  foreach input $inputs {
    set driver [net_driver $input]
    lassign [expr {$driver eq "NULL" ? [net_point $input] : [iterm_point $driver]}] x y
    lappend xs $x
    lappend ys $y
  }
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A new gate. Its spare is the nearest to the middle of its input nets'
# drivers and of the points given, the pins that it will drive.
proc add_gate {name function inputs {points {}}} {
  lassign [wanted_point $inputs $points] x y
  return [place_gate [take_spare $function $x $y] $name $function $inputs $x $y]
}

# A gate on a spare that was taken already ({inst pins}, as take_spare gives
# it), wanted at a point
proc place_gate {spare name function inputs x y} {
  lassign $spare inst pins
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  set connections {}
  foreach {pin index} $pins {
    lappend connections $pin [[lindex $inputs $index] getName]
  }
  apply_gate [$inst getName] $name $connections
  lappend ::patch_steps [list gate [$inst getName] $name $connections]
  lappend ::patch_gates [list $name $function [$inst getName] [[$inst getMaster] getName] \
    [lmap input $inputs {$input getName}] $x $y]
  return $net
}

proc apply_gate {inst_name net_name connections} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch false
  foreach {pin input} $connections {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $input]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
      $iterm connect $net
    }
  }
  $inst setDoNotTouch $touch
}

# A spare flop takes its D input only. Its QN net is kept, because QN also
# drives the scan input of the next spare flop. Returns the QN net.
proc add_flop {input {points {}}} {
  lassign [wanted_point [list $input] $points] x y
  set inst [lindex [take_spare DFF $x $y] 0]
  apply_flop [$inst getName] [$input getName]
  lappend ::patch_steps [list flop [$inst getName] [$input getName]]
  set output [pin_net $inst QN]
  lappend ::patch_gates [list [$output getName] DFF [$inst getName] [[$inst getMaster] getName] \
    [list [$input getName]] $x $y]
  return $output
}

proc apply_flop {inst_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch false
  set iterm [$inst findITerm D]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  $inst setDoNotTouch $touch
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set old [[$iterm getNet] getName]
  apply_move [$inst getName] $pin [$net getName]
  lappend ::patch_steps [list move [$inst getName] $pin [$net getName]]
  lappend ::patch_moves [list [bare_name [$inst getName]] $pin $old [$net getName]]
}

proc apply_move {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch false
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  $inst setDoNotTouch $touch
}

proc write_patch {file} {
  set out [open $file w]
  puts $out "# Revision B patch of [[ord::get_db_block] getName], written by the mapping stage"
  foreach step $::patch_steps {
    puts $out [list apply_[lindex $step 0] {*}[lrange $step 1 end]]
  }
  close $out
}

# AND of many terms with two-input spares. Each term is {net polarity}, 1
# for a net that holds the complement. Pairs of true terms take a NAND2 and
# pairs of complements a NOR2, so the levels alternate. Returns {net polarity}.
proc and_tree {name terms} {
  set level 0
  while {[llength $terms] > 1} {
    incr level
    set next {}
    foreach polarity {0 1} {
      set group [lsearch -all -inline -index 1 $terms $polarity]
      set terms [lsearch -all -inline -not -index 1 $terms $polarity]
      for {set i 0} {$i + 1 < [llength $group]} {incr i 2} {
        set a [lindex $group $i 0]
        set b [lindex $group [expr {$i + 1}] 0]
        set gate [expr {$polarity ? "NOR2" : "NAND2"}]
        set net [add_gate ${name}_${level}_[llength $next] $gate [list $a $b]]
        lappend next [list $net [expr {1 - $polarity}]]
      }
      if {[llength $group] % 2} {
        lappend next [lindex $group end]
      }
    }
    # A lone term of each polarity: the true one is inverted to join
    if {[llength $next] == 2 && [lindex $next 0 1] != [lindex $next 1 1]} {
      set positive [lsearch -inline -index 1 $next 0]
      set negative [lsearch -inline -index 1 $next 1]
      set net [add_gate ${name}_${level}_inv INV [list [lindex $positive 0]]]
      set next [list $negative [list $net 1]]
    }
    set terms $next
  }
  return [lindex $terms 0]
}

# Timing of endpoint groups, given as {group {pin ...} ...}: the worst setup
# slack at the slow corner and hold slack at the fast one, in ps

# An endpoint by name: an instance pin, or an output port as port:NAME
proc endpoint_object {name} {
  if {[string match port:* $name]} {
    return [get_ports [string range $name 5 end]]
  }
  return [get_pins $name]
}

proc group_slacks {groups} {
  set result {}
  foreach {group names} $groups {
    set pins [lmap name $names {endpoint_object $name}]
    lappend result $group [endpoint_slack $pins slow max] [endpoint_slack $pins fast min]
  }
  return $result
}

proc slack_text {value} {
  return [expr {$value eq "INF" ? "INF" : [format %.1f $value]}]
}

proc write_endpoint_groups {file groups} {
  set out [open $file w]
  puts $out [list set endpoint_groups $groups]
  close $out
}

proc endpoint_slack {pins corner kind} {
  set worst INF
  set paths [find_timing_paths -to $pins -path_delay $kind -corner $corner -group_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Fanout limits
#
# A combinational cell lies within a set of endpoints when everything it
# drives, through any depth of logic, ends on those endpoints. A cell that
# drives nothing, such as a free spare, lies within no set.
proc cells_within {endpoints} {
  set within [dict create]
  foreach inst [lreverse $::sim_order] {
    set inside 1
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set inside 0
      }
      foreach load [net_loads $net] {
        set loaded 1
        set name [[$load getInst] getName]
        if {[dict exists $within $name]} {
          set inside [expr {$inside && [dict get $within $name]}]
        } elseif {[iterm_name $load] ni $endpoints} {
          set inside 0
        }
      }
    }
    dict set within [$inst getName] [expr {$inside && $loaded}]
  }
  return $within
}

# Gating a signal to 0
#
# The buffer tree below a net is walked. A load that lies within the gated
# endpoints is moved to the gated copy of the signal, and a buffer whose whole
# subtree is such loads is moved as one. Returns {state moves ungated}, where
# state is gate, keep or mixed, each move is {iterm polarity} and ungated
# lists the nets of the tree that keep the plain signal, as {net polarity}.
proc plan_tree {net polarity within} {
  set moves {}
  set ungated {}
  set gated_count 0
  set kept_count 0
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set kind [buffer_kind $inst]
    if {$kind >= 0} {
      set output [inst_output $inst]
      if {$output eq ""} {
        continue
      }
      lassign [plan_tree $output [expr {$polarity ^ $kind}] $within] state child_moves child_ungated
      switch -- $state {
        gate {
          lappend moves [list $load $polarity]
          incr gated_count
        }
        keep {
          lappend ungated {*}$child_ungated
          incr kept_count
        }
        default {
          lappend moves {*}$child_moves
          lappend ungated {*}$child_ungated
          incr gated_count
          incr kept_count
        }
      }
      continue
    }
    set name [$inst getName]
    if {[dict exists $within $name] && [dict get $within $name]} {
      lappend moves [list $load $polarity]
      incr gated_count
    } else {
      incr kept_count
    }
  }
  if {$kept_count > 0 || $gated_count == 0} {
    lappend ungated [list $net $polarity]
  }
  set state [expr {$kept_count == 0 && $gated_count > 0 ? "gate" : ($gated_count == 0 ? "keep" : "mixed")}]
  return [list $state $moves $ungated]
}

# Gates a signal family to 0 while the disable net is high. Each root is
# {net polarity} and is gated on its own, from the plain nets of its own tree,
# so that no gate reads a net that the patch has already gated. The gated
# copies are s & ~disable as NOR2(~s, disable) and ~s | disable as
# NAND2(s, ~disable). Returns the number of pins moved.
proc gate_family {name roots within {fanout {}}} {
  if {$fanout eq ""} {
    set fanout $::gate_fanout
  }
  set moved 0
  foreach root $roots index [lsearch -all $roots *] {
    lassign $root net polarity
    lassign [plan_tree $net $polarity $within] state moves ungated
    if {[llength $moves] == 0} {
      continue
    }
    lappend ungated $root
    set tag [expr {[llength $roots] > 1 ? "${name}_$index" : $name}]
    set plain(0) ""
    set plain(1) ""
    foreach entry $ungated {
      lassign $entry plain_net plain_polarity
      if {$plain($plain_polarity) eq ""} {
        set plain($plain_polarity) $plain_net
      }
    }
    foreach side {0 1} {
      set side_moves [lsearch -all -inline -index 1 $moves $side]
      if {[llength $side_moves] == 0} {
        continue
      }
      set other [expr {1 - $side}]
      if {$plain($other) eq ""} {
        set plain($other) [add_gate ${tag}_plain_$other INV [list $plain($side)] \
          [lmap move $side_moves {iterm_point [lindex $move 0]}]]
      }
      set groups [load_groups [lmap move $side_moves {lindex $move 0}] $fanout]
      foreach group $groups count [lsearch -all $groups *] {
        set suffix [expr {[llength $groups] > 1 ? "_$count" : ""}]
        set points [lmap iterm $group {iterm_point $iterm}]
        if {$side == 0} {
          set gated [add_gate ${tag}_gated$suffix NOR2 [list $plain(1) [disable_net 0]] $points]
        } else {
          set gated [add_gate ${tag}_gated_n$suffix NAND2 [list $plain(0) [disable_net 1]] $points]
        }
        foreach iterm $group {
          move_pin $iterm $gated
        }
      }
    }
    incr moved [llength $moves]
  }
  return $moved
}

# Loads of one gated copy: the pins are halved across their wider spread
# until no group has more than the limit
set gate_fanout 8

proc load_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {iterm_point $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 1 [lmap iterm $iterms point $points {list $iterm [lindex $point $axis]}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  return [concat [load_groups $low $limit] [load_groups $high $limit]]
}

# The disable signal (for revision B the stale marker) in either polarity,
# driven by a buffer or an inverter from its source net, made when that
# polarity is first asked for. The source then drives at most two gates.
proc disable_net {polarity} {
  if {$::disable($polarity) eq ""} {
    lassign $::disable_source net source_polarity
    set function [expr {$polarity == $source_polarity ? "BUF" : "INV"}]
    set ::disable($polarity) [add_gate $::disable_name[expr {$polarity ? "_n" : ""}] $function [list $net]]
  }
  return $::disable($polarity)
}

# Roots of a family of nets: members that no buffer of another member drives
proc family_roots {family} {
  set names [lmap entry $family {lindex $entry 0}]
  set roots {}
  set block [ord::get_db_block]
  foreach entry $family {
    set net [$block findNet [lindex $entry 0]]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [buffer_kind [$driver getInst]] >= 0} {
      set input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [[$iterm getNet] getName]
        }
      }
      if {$input in $names} {
        continue
      }
    }
    lappend roots [list $net [lindex $entry 1]]
  }
  return $roots
}
