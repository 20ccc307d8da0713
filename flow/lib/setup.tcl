# Libraries, netlist and constraints for one level

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)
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

# Database, DEF and a netlist without taps and fill, for equivalence checks
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $out_dir/$name.v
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
