# agg_cluster constraints, in ps and fF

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

# Clocks
if {$mode eq "scan"} {
    create_clock -name clk_core -period 10000 [get_ports clk_core]
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
}
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]

# Clock slew at every tree pin. A tree that meets 62 ps at the slow corner
# stays under 60 ps at typical, where clock pins are judged at sign-off.
set_max_transition -clock_path 62 [all_clocks]

# Mode pins
if {$mode eq "func"} {
    # Functional mode: no shift, and the synchronized resets are live.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "scan"} {
    # Scan mode: shift through the chains with the synchronized resets held off.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    # The flow holds scan_mode at 0 as in func mode. It only holds the resets off,
    # and left free it joins clk_core's input timing to the clk_reg registers
    # through the register port's reset, a path that neither mode has.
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
# The egress SRAM has only a typical view, so it gets 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
# Budgets outside the cluster as shares of clk_core's period: ingest 50%,
# watermark 40%, egress 45% (500, 400 and 450 ps at 1.0 GHz)
set ingest_budget [core_budget $core_period 0.50]
set watermark_budget [core_budget $core_period 0.40]
set egress_budget [core_budget $core_period 0.45]

# Ingest
set_input_delay {*}$core_outside -max $ingest_budget [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $ingest_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Watermark
set_input_delay {*}$core_outside -max $watermark_budget [get_ports wm_bucket]
set_input_delay {*}$core_outside -min 0 [get_ports wm_bucket]

# Egress
set_input_delay {*}$core_outside -max $egress_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max $egress_budget [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_* -filter "direction == output"]

# Register port
set_input_delay {*}$reg_outside -max 4000 [get_ports reg_* -filter "direction == input"]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$reg_outside -max 4000 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$reg_outside -min 0 [get_ports reg_* -filter "direction == output"]

# Scan
# Chains 0 to 19 shift on clk_core and chain 20 on clk_reg. Outside scan mode these pins
# are static, so they are given only 200 ps outside the cluster, which keeps shift and
# reset paths from crowding the functional ones.
if {$mode eq "scan"} {
    set scan_budget 2000
} else {
    set scan_budget 200
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports [concat $core_scan_in scan_en scan_mode]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat $core_scan_in scan_en scan_mode]]
# The flow's own mode leaves scan_en free, which would time its setup into
# the scan enables at the functional period. Those paths exist only in scan
# mode (case analysis holds scan_en at 0 in func mode), whose 10 ns period
# sign-off judges with the 2 ns scan budget. The flow gives them ten
# functional periods and keeps their hold at the same edge.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[20]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[20]}]

# Resets
# rst_core_n and rst_reg_n are asynchronous and reach only the reset synchronizers, the
# banks' among them. Each keeps a bound of the shorter period on its wire, and has no
# hold check because it has no launching clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
# The flow times the banks on their views, which end the core reset at the bank's
# pin, while each bank's synchronizer sits up to 130 ps behind it at the slow
# corner. The flow's own mode keeps 200 ps of the bound for the bank once the
# tree is built: flat, the 1.0 GHz cluster of commit d5f54f0 reached bank 3's
# synchronizer 27.3 ps late. Read at placement too, the bound moved the 1.1 GHz
# cluster's registers so that the tree builder's tree came out 79 ps longer
# (registers' insertion 532.7 ps against 453.5 ps) and its skew check failed.
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_delay [expr {$core_period - 200}] -ignore_clock_latency -from [get_ports rst_core_n] \
        -to [get_pins {u_bank0/rst_core_n u_bank1/rst_core_n u_bank2/rst_core_n u_bank3/rst_core_n}]
}

# Crossings between clk_core and clk_reg
# Requests and acknowledges go through two-stage synchronizers, and the data beside them
# is held until the handshake ends. Each direction keeps a bound of the shorter period,
# without clock latency, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same from clk_reg to clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
