# agg_bank constraints, in ps and fF

# Sign-off sets SIGNOFF_MODE to func or scan. Without it this is the flow's file,
# which leaves scan_en free so that shift paths are timed and repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clk_core's functional period in ps: 1000 for the 1.0 GHz grade, 909 for the 1.1
# GHz grade. Sign-off passes the grade's period as a mode variable and the flow as an
# environment variable of the same name. Each port budget keeps its share of the
# period, rounded up to 5 ps.
set core_period 1000
if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set core_period $::env(CLK_CORE_PERIOD)
}
proc core_budget {period share} {
    return [expr {int(ceil($period * $share / 5.0 - 1e-6)) * 5}]
}

# clk_core
if {$mode eq "scan"} {
    create_clock -name clk_core -period 10000 [get_ports clk_core]
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
}
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Clock slew at every tree pin. A tree that meets 62 ps at the slow corner
# stays under 60 ps at typical, where clock pins are judged at sign-off.
set_max_transition -clock_path 62 [all_clocks]

# Mode pins
if {$mode eq "func"} {
    # Functional mode: no shift, and the synchronized reset is live.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "scan"} {
    # Scan mode: shift through the chains with the synchronized reset held off.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    # The flow holds scan_mode at 0 as in func mode. It only holds the reset off,
    # so shift paths keep their timing and hold repair through scan_en.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
# 400 ps of the 1.0 GHz grade's period outside the bank, a 40% share
set port_budget [core_budget $core_period 0.40]

# Command port
set_input_delay {*}$outside -max $port_budget [get_ports cmd_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports cmd_* -filter "direction == input"]
set_output_delay {*}$outside -max $port_budget [get_ports cmd_credit]
set_output_delay {*}$outside -min 0 [get_ports cmd_credit]

# Record and partial ports
set_input_delay {*}$outside -max $port_budget [get_ports {rec_ready par_ready}]
set_input_delay {*}$outside -min 0 [get_ports {rec_ready par_ready}]
set_output_delay {*}$outside -max $port_budget [get_ports {rec_* par_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {rec_* par_*} -filter "direction == output"]

# Events
set_output_delay {*}$outside -max $port_budget [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Scan
# Outside scan mode these pins are static, so they are given only 200 ps outside the
# block, which keeps shift and reset paths from crowding the functional ones.
if {$mode eq "scan"} {
    set scan_budget 2000
} else {
    set scan_budget 200
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in scan_en scan_mode}]
# The flow's own mode leaves scan_en free, which would time its setup into
# the scan enables at the functional period. Those paths exist only in scan
# mode (case analysis holds scan_en at 0 in func mode), whose 10 ns period
# sign-off judges with the 2 ns scan budget. The flow gives them ten
# functional periods and keeps their hold at the same edge.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Reset
# rst_core_n is asynchronous and reaches only the reset synchronizer. It keeps a
# one-period bound on its wire, and has no hold check because it has no launching clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
