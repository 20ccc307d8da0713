# Libraries, netlist and constraints for one level

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# Clock tree edits of both levels
#
# Edits after the tree builder keep every clock pin under 95% of the clock
# slew limit on estimated wires, which is where the builder leaves its upper
# nets (up to 56.5 ps of 62). A leaf buffer is the smallest size whose
# arrival lies within 2 ps of the nearest to its target, and a spare flop
# tries its six nearest leaves before its leaf driver is sized up.
set flow(clock_slew_aim) 0.95
set flow(clock_leaf_tolerance) 2.0
set flow(spare_leaf_tries) 6

# A spare flop joins a leaf under 80% of the clock slew limit on estimated
# wires. Its wire to the leaf is often long, and sign-off read the bank's
# spare_39_0, 100 um from its leaf driver, at 68.0 ps at typical where the
# flow's extraction gave 56.1 ps.
set flow(spare_leaf_slew_aim) 0.80
set flow(clock_leaf_sizes) {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# A tree net whose slew at the slow corner reads over the tree's aim on the
# routed stage's extraction, and that no move of a tree buffer mends, gets its
# driver sized up in the ECO stage, one tree buffer size at a time up to the
# largest. Long tree wires routed up to 11% slower than their estimate: the
# 1.0 GHz bank's clknet_3_2_0_clk_core, with 81 um of M5 up to two of its leaf
# buffers, read 59.1 ps at the tree and 65.4 ps routed.
set flow(clock_driver_sizes) {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

# A tree net over 90% of the clock slew limit on estimated wires at the end of
# the tree stage is routed at twice the spacing on the clock layers, which
# lowers its coupling. That net of the bank (59.1 ps estimated) had routed
# 11% over its estimate; the tree builder gives the same spacing to the upper
# levels of the tree.
set flow(clock_spaced_aim) 0.90
set flow(clock_spaced_rule) {-spacing {M4:M6 *2}}

source $flow_root/flow/$level/config.tcl

# A test case's folder (FLOW_CASE) may hold a config.tcl, read over the
# level's, and a floorplan.tcl, run in place of the level's
set case_dir [expr {[info exists ::env(FLOW_CASE)] ? [file normalize $::env(FLOW_CASE)] : ""}]
if {$case_dir ne "" && [file exists $case_dir/config.tcl]} {
  source $case_dir/config.tcl
}

# Hooks hold settings that are particular to one place-and-route tool. A stage
# runs without them where the tool has no file for that stage.
proc flow_hook {stage} {
  set hook [file join $::flow_root tools hooks $stage.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Physical views
proc physical_views {} {
  global platform flow
  set views [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend views $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $flow(macro_masters) {
    lappend views $platform/lef/$macro.lef
  }
  foreach block $flow(blocks) {
    lappend views [file join $::env(FLOW_BLOCKS) $block $block.lef]
  }
  return $views
}

proc read_physical {} {
  foreach lef [physical_views] {
    read_lef $lef
  }
}

# Liberty by corner. The SRAM views are typical only, so every corner reads
# the same file and the SDC derates them.
set corner_files {
  slow    SS
  typical TT
  fast    FF
}

proc read_timing {corners} {
  global platform flow corner_files
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_files $corner]
    foreach file [lsort [glob $::env(FLOW_LIBS)/asap7sc7p5t_*_${tag}_nldm_*.lib]] {
      read_liberty -corner $corner $file
    }
    foreach macro $flow(macro_masters) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach block $flow(blocks) {
      read_liberty -corner $corner [file join $::env(FLOW_BLOCKS) $block ${block}_$corner.lib]
    }
  }
}

# Constraints. Every object query of the SDC is counted, so that a constraint
# that names nothing fails the stage rather than going by as a warning.
set sdc_misses {}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::flow_sdc_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_sdc_$query ::$query
  }
  if {$status} {
    error "constraints: $message"
  }
  foreach miss $::sdc_misses {
    puts "constraints: matches nothing: $miss"
  }
}

proc read_parasitics_model {} {
  global platform
  source $platform/setRC.tcl
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

proc load_netlist {corners} {
  global flow level
  read_physical
  read_timing $corners
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
  set_dont_use $::dont_use
  unset_dont_use {HB*xp67_ASAP7*}
}

proc load_stage {db corners} {
  read_timing $corners
  read_db $db
  set_dont_use $::dont_use
  unset_dont_use {HB*xp67_ASAP7*}
}

# Constraints with propagated clocks, and the routing layers
proc read_routed_constraints {} {
  global flow
  read_constraints $::env(FLOW_SDC)
  read_parasitics_model
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
  set_global_routing_layer_adjustment $flow(signal_layers) 0.25
}

# A stage after the clock tree
proc load_routed_stage {db corners} {
  load_stage $db $corners
  set ::clock_tree_built 1
  read_routed_constraints
}

# A saved stage for reports, with its clocks ideal before the tree and
# propagated after it
proc load_report_stage {stage corners} {
  global out_dir
  load_stage $out_dir/$stage.odb $corners
  if {$stage ne "place"} {
    set ::clock_tree_built 1
  }
  read_constraints $::env(FLOW_SDC)
  read_parasitics_model
  if {$stage ne "place"} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
  }
}

# Database, DEF and a netlist without taps and fill, for equivalence checks
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $out_dir/$name.v
}

# Detailed route and fill of a routed stage, then its outputs
proc finish_routing {name} {
  global flow out_dir
  lassign [split $flow(signal_layers) -] bottom top
  detailed_route -output_drc $out_dir/$name.drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top

  filler_placement {DECAP* FILLER*}
  global_connect
  check_placement
  save_stage $name
}

# Incremental route after an edit
proc add_signal_nets {nets_name inst} {
  upvar 1 $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# The wires of the touched nets are removed, so that the router lays them anew
proc reroute_nets {name touched} {
  global out_dir
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/$name.congestion.rpt
  finish_routing $name
}

# Netlist areas for sizing the core, with every flop counted as its scan twin
proc master_size {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc scan_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [master_size $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_size [$inst getMaster]]}]
    }
  }
  return $area
}

# Cut resistances of the kit's setRC.tcl in ohms, by via layer
proc kit_cut_resistances {} {
  global platform
  set reader [interp create]
  $reader eval {
    set cuts {}
    proc set_layer_rc {args} {
      if {[dict exists $args -via] && [dict exists $args -resistance]} {
        lappend ::cuts [dict get $args -via] [dict get $args -resistance]
      }
    }
    proc set_wire_rc {args} {}
  }
  $reader eval [list source $platform/setRC.tcl]
  set cuts [$reader eval {set cuts}]
  interp delete $reader
  if {[llength $cuts] == 0} {
    error "extraction: no via resistance in $platform/setRC.tcl"
  }
  set ohms {}
  foreach {layer value} $cuts {
    lappend ohms $layer [sta::resistance_ui_sta $value]
  }
  return $ohms
}

# Extracted parasitics reach the timer through a SPEF file, read once for each
# corner so that the fast corner is annotated too.
#
# The SPEF comes from the open extractor that sign-off runs (FLOW_EXTRACTOR), on
# the stage's DEF with the same rules and cut resistances. The router's own
# extraction spreads a wire's capacitance evenly along it, where sign-off's puts
# most of a segment's capacitance at its far node, and it read M6 and M7 lighter.
# On release 1.2 that put the cluster's worst paths up to 3.9% early and the
# bank's up to 1.6% late. The setRC.tcl values are in the library's unit (kohm),
# and the cuts of the LEF have none.
proc read_extraction {name corners} {
  global platform out_dir
  set def $out_dir/$name.extract.def
  write_def $def
  set ::env(EXTRACT_LEFS) [physical_views]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_CUTS) [kit_cut_resistances]
  set ::env(EXTRACT_RULES) $platform/rcx_patterns.rules
  set ::env(EXTRACT_SPEF) $out_dir/$name.spef
  file delete -force $out_dir/$name.spef
  set status [catch {
    exec $::env(FLOW_EXTRACTOR) -no_splash -no_init -threads $::env(FLOW_THREADS) \
      -exit [file join $::flow_root flow lib extract.tcl] >& $out_dir/$name.extract.log
  } message]
  file delete $def
  if {$status || ![file exists $out_dir/$name.spef]} {
    error "extraction of $name failed, see $out_dir/$name.extract.log: $message"
  }
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
}
