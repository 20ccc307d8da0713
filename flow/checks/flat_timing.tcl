# Flat timing of the routed cluster with the banks as their own netlists and parasitics

set mode $::env(SIGNOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(CHECK_OUT)
set bank_netlist $::env(CHECK_BANK_NETLIST)
set bank_spef $::env(CHECK_BANK_SPEF)
set cluster_netlist $::env(CHECK_CLUSTER_NETLIST)
set cluster_spef $::env(CHECK_CLUSTER_SPEF)
set sdc $::env(CHECK_SDC)
set bank_sdc $::env(CHECK_BANK_SDC)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set macros {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64}
file mkdir $out_dir
set_thread_count $::env(CHECK_THREADS)

foreach file [list $bank_netlist $bank_spef $cluster_netlist $cluster_spef $sdc $bank_sdc] {
  if {![file exists $file]} {
    puts "flat timing $mode: FAIL, $file is missing"
    exit 1
  }
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Liberty by corner, without the bank views
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach file [lsort [glob $::env(FLOW_LIBS)/asap7sc7p5t_*_${tag}_nldm_*.lib]] {
    read_liberty -corner $corner $file
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Netlists and parasitics
read_verilog $bank_netlist
read_verilog $cluster_netlist
link_design -hier agg_cluster
dict for {corner tag} $corners {
  read_spef -corner $corner $cluster_spef
  foreach bank $banks {
    read_spef -corner $corner -path $bank $bank_spef
  }
}

# Every driver with loads must have parasitics. Outputs that drive nothing,
# such as spare gates and unused SRAM bits, have no net in the SPEF.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.$mode.txt
set channel [open $out_dir/annotation.$mode.txt]
set bare {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
close $channel
if {[llength $bare] > 0} {
  puts "flat timing $mode: FAIL, [llength $bare] drivers with loads have no parasitics, such as [lindex $bare 0]"
  exit 1
}

# The SDC reads the clock latency of the routed tree for its port budgets.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The bank's SDC constrains its own ports, so only its derates of the SRAMs
# inside it are carried over to the top.
set channel [open $bank_sdc]
set carried 0
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
    eval $line
    incr carried
  }
}
close $channel
if {$carried == 0} {
  puts "flat timing $mode: FAIL, no SRAM derate in $bank_sdc"
  exit 1
}

# Results
set file $out_dir/flat_timing.$mode.rpt
set report [open $file w]
set failed 0
puts $report "$mode mode"
puts $report [format "%-6s %10s %12s %10s %9s" corner setup_ps setup_tns_ps hold_ps failing]
dict for {corner tag} $corners {
  set setup [worst_slack -max -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set failing [llength [find_timing_paths -path_delay min_max -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  puts $report [format "%-6s %10.1f %12.1f %10.1f %9d" $corner $setup $tns $hold $failing]
  puts [format "flat timing %s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d failing endpoints" \
    $mode $corner $setup $tns $hold $failing]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
close $report

foreach corner [dict keys $corners] {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $file
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $file
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} >> $file
}

if {$failed} {
  puts "flat timing $mode: FAIL, negative slack, see $file"
  exit 1
}
puts "flat timing $mode: PASS, see $file"
