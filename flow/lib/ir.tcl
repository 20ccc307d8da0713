# Static drop of a routed level

source [file join [file dirname [info script]] setup.tcl]

load_stage $out_dir/route.odb {typical}
read_constraints $::env(FLOW_SDC)
read_parasitics_model
set_propagated_clock [all_clocks]
read_spef -corner typical $out_dir/route.spef
set corner [sta::find_corner typical]
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# SRAM and bank power
#
# Liberty gives the SRAMs their clock power alone, so each also draws the
# plan's estimate. A bank draws the total that its own run wrote.
set sram_estimate_mw {
  fakeram_256x128   3.0
  fakeregfile_32x46 0.5
  fakeregfile_64x64 0.8
}

proc instance_watts {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [lindex [sta::instance_power [sta::find_instance $name] $::corner] 3]
}

set added 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_estimate_mw $master]} {
    set extra [expr {[dict get $sram_estimate_mw $master] * 1e-3}]
    set watts [expr {[instance_watts $inst] + $extra}]
  } elseif {$master in $flow(blocks)} {
    set file [open [file join $::env(FLOW_BLOCKS) $master route.power]]
    set extra [string trim [read $file]]
    close $file
    set watts $extra
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set added [expr {$added + $extra}]
}
set total [expr {[lindex [sta::design_power $corner] 3] + $added}]
set file [open $out_dir/route.power w]
puts $file $total
close $file

# Drop per net
set report [open $out_dir/route.ir.rpt w]
puts $report [format "route: %.1f mW at the typical corner, vectorless activity" [expr {$total * 1e3}]]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typical -voltage_file $out_dir/route.$net.voltage.csv
  set file [open $out_dir/route.$net.voltage.csv]
  gets $file
  set worst 0.0
  set supply [expr {$net eq "VDD" ? $volts : 0.0}]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($supply - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $file
  puts $report [format "%s: %.2f mV (%.2f%%) at %s" $net [expr {$worst * 1e3}] [expr {$worst / $volts * 100}] $where]
}
close $report
