# Synthesis of one level, set up through the environment by the synthesize recipe in tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set read_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$::env(SYNTH_RTL)

# Registers
# Sign-off's rtl check and eqcheck pair registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
# The flow's view of the SDC is wanted here, whatever mode the caller's shell has set.
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells.txt

# Cell summary
# Standard cells by kind and threshold; macros and black boxes apart
set counts [dict create cells 0 flops 0 clock_gates 0 rvt 0 lvt 0 slvt 0 macros 0 blocks 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        dict incr counts macros
        continue
    }
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr counts blocks
        continue
    }
    dict incr counts cells
    switch -glob -- $master {
        DFF* - SDF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
    }
    switch -glob -- $master {
        *_SL { dict incr counts slvt }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
    }
}

# The estimate's slack counts the buffers and wires that layout will add. The ideal
# slack times the netlist as it stands, with its high-fanout nets unbuffered.
set estimate_slack 1e30
set estimate [open $out/estimate.txt]
foreach line [split [read $estimate] "\n"] {
    if {[regexp {^Path .* slack (-?[0-9.]+)$} $line -> slack]} {
        set estimate_slack [expr {min($estimate_slack, $slack)}]
    }
}
close $estimate

set summary [open $out/summary.txt w]
dict for {name value} $counts {
    puts $summary "$name $value"
}
puts $summary [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / max(1, [dict get $counts cells])}]]
puts $summary [format "estimate_slack_ps %.1f" $estimate_slack]
puts $summary [format "ideal_slack_ps %.1f" [worst_slack -max]]
close $summary

write_netlist $out/synth.v.new
