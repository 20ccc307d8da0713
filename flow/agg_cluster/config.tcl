# Cluster settings

# Core outline
#
# The four banks stand in a row along the north edge with 10 um channels and
# 5 um margins, over a strip of rows for the top logic. The egress SRAMs stand
# in a column east of bank 3, 5 um from it, with their pins facing a channel
# of rows along the east edge. The height is the bank height plus a 30.3 um
# strip and the 2 um halo under the banks, 880 rows of 0.27 um (237.6 um). The
# width is 4 x 132.2 + 3 x 10 + 2 x 5 = 569.0 um of banks, channels and
# margins, the SRAM's 8.36 um and a 16.5 um channel, whose 14.5 um of rows
# beyond the SRAM halo just clear the tap reach. As at the bank, the pins stand
# in a 1.08 um margin outside the core on the west, south and east.
set flow(rows) 880
set flow(core_space) {1.08 0 1.08 1.08}
set flow(bank_channel) 10.0
set flow(bank_margin) 5.0
set flow(egress_channel) 16.5

# Utilization counts the banks as macros: four banks of 27,000 um2, the egress
# SRAMs (940 um2) and about 2,700 um2 of placed top cells over 142,500 um2.
set flow(utilization) 78.0
set flow(utilization_tolerance) 4.0

proc bank_width {} {
  return [master_width agg_bank]
}

proc master_width {name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $name] getWidth]]
}

proc core_sites {} {
  global flow
  set width [expr {4 * [bank_width] + 3 * $flow(bank_channel) + 2 * $flow(bank_margin)
    + [master_width $flow(egress_master)] + $flow(egress_channel)}]
  return [expr {int(ceil($width / 0.054))}]
}

# Views
set flow(macro_masters) {fakeregfile_64x64}
set flow(blocks) {agg_bank}
set flow(bank_master) agg_bank
set flow(egress_master) fakeregfile_64x64

# Macros
set flow(macro_halo) 2.0
set flow(macro_orients) {R0 MY}
set flow(min_row_width) 14.0

# Pins: ingest west, egress east, the rest south
set flow(pin_layer_vertical) M5
set flow(pin_layers_horizontal) {M4 M6}
set flow(pin_sides) {
  s_axis_*   left
  m_axis_*   right
  *          bottom
}

# Outline rules of the floorplan check

# Die: 2.4 to 2.6 to 1, long side east-west, within the cluster's area budget
set flow(outline_ratio) {2.4 2.6}
set flow(outline_max_area) 143500.0

# Pins: south pins at their release 1.0 places, ingest within the strip on
# the west edge, egress beside the column on the east edge. A pin takes two
# tracks of its layer, as the floorplan's place_pins -min_distance gives it.
set flow(south_pins) [file join [file dirname [info script]] south_pins.txt]
set flow(pin_file) [file join [file dirname [info script]] pins.txt]
set flow(ingest_pins) s_axis_*
set flow(ingest_max_occupancy) 75.0
set flow(pin_min_tracks) 2
set flow(egress_pins) m_axis_*

# Egress column
set flow(egress_orient) MY
set flow(egress_index) {g_sram\\?\[(\d+)\\?\]}

# Routing and grid
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(top_layer) M7
set flow(top_supply_layer) M7
set flow(supply_pin_layer) M7

# Placement
set flow(place_density) 0.62

# The step registers of the register block are placed beside their counters.
# The placer put them at the east end of the strip, 300 um from the counters,
# where the wide increment behind each step missed setup at sign-off. The
# logic in front of a step register is only a few gates deep, so the long
# wire is better spent there.
set flow(cell_pulls) {}
foreach counter {sample late backstep partial miss record close full} {
  lappend flow(cell_pulls) "u_reg_core.${counter}_step*" "u_reg_core.u_${counter}_count.*"
}

# Each bank's command repeater stands under that bank's command pins. Left to
# the placer, all four sat by the steer at the west end, and bank 3's commands
# crossed 360 um of strip after the repeater, where the bank's own input
# budget leaves no room for the wire.
foreach bank {0 1 2 3} {
  lappend flow(cell_pulls) "g_repeater??${bank}??.u_repeater.*" "u_bank$bank/cmd_*"
}

# Merge heads. The placer leaves all four banks' head registers under banks 2
# and 3. Placed between each bank's record pins and the compare, they stood
# within 10.7 um of their points, but global routing then failed on 1,354
# wires over 1,242 tracks west of bank 2, because both entries of every record
# crossed the strip to the read muxes. Synthesis merges those muxes into one
# tree per beat bit over all eight entries, so they cannot follow their heads.
# The rule is therefore off, and flow(merge_banks) {u_bank0 u_bank1 u_bank2
# u_bank3} turns it on.
set flow(record_pins) rec_*
set flow(merge_select) {u_merge.g_bank*.u_head.read_select*}
set flow(merge_head_reach) 15.0

# Revision B's stale compare reads the beat register's kind (bits 248 and
# 249) and last (bits 160 to 191). The placer left the two kind bits 235 um
# apart, at either end of the register, so they join the last bits.
lappend flow(cell_pulls) {u_merge.beat_data??24[89]??*} {u_merge.beat_data??1[6-8][0-9]??*}

# Scan: four chains on clk_core and one on clk_reg in the top. Chains 0 to 15
# pass through the banks, four a bank.
set flow(scan_chains) {
  clk_core {16 17 18 19}
  clk_reg  {20}
}
set flow(block_chains) {
  u_bank0 {0 1 2 3}
  u_bank1 {4 5 6 7}
  u_bank2 {8 9 10 11}
  u_bank3 {12 13 14 15}
}
set flow(scan_enable) scan_en
set flow(sync_first_stage) {*stage1*}
set flow(reset_sync_flops) 4

# Chains follow each gate net's flops along a curve, cut into runs where one
# step would be longer than this (um). Runs are then joined nearest end first.
set flow(scan_jump) 20.0

# Spares
# One set stands on every tile of a 26 um grid that holds rows, packed into
# three rows about 2.4 um wide. Neighbouring sets are at most 26 um apart, so
# every 30 um square of rows holds a whole set with 1.6 um to spare. The
# 30.3 um strip takes two rows of tiles, and the channel one column.
set flow(spare_tile) 26.0

# The share is aimed at the final layout. Repair, the clock tree, hold
# buffers and the ECO grew the top's logic from 2,683 to 3,320 um2 after the
# spares went in (last whole run before the packed sets).
set flow(spare_share) 0.03
set flow(spare_growth) 1.24

# Revision B clears 37 bits of m_axis_tdata after the output register, 33 of
# them the sum's bits 95 to 127, which stand together in the channel. The
# flag's clones take the sets' flops there, one a set, so six sets stand by
# them. With four, a clone drove its gates over 15 fF and the cleared bits
# missed setup by 8.0 ps on the layout of the power recovery. The stale
# compare of 34 beat register bits needs about 33 gates beside them, three
# sets' worth. With two, the compare took gates from a grid set and its
# path to SRAM 3 missed setup by 7.1 ps on the layout of the power recovery.
set flow(spare_groups) {
  {u_egress.output_data??1[0-2][0-9]??*} 6
  {u_merge.beat_data??1[6-8][0-9]??*}    3
}

# The register block's own flops run on clk_reg, and a later change there
# needs spare flops on its leaves and on its chain. The grid's sets near it
# take clk_core from the counters.
set flow(spare_clock_groups) {
  u_reg_host.* 2 clk_reg
}

# Spare flops stay out of placement repair
set flow(spare_flops_fixed) 1

# Set composition
# One flop a set. With the shift paths stitched on their leaves the top lost
# about 2,100 hold buffers, and the 58 sets that coverage needs then came to
# 3.57% of its cell area with two flops each. Revision B used 13 of the 116.
set flow(spare_set) {
  SDFHx1_ASAP7_75t_R  1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R   1
  BUFx2_ASAP7_75t_R   1
}

# A chain of one to three buffers ahead of each bank's clock pin lands the
# bank's flops on the mean arrival of its merge heads. The bank's mean flop
# insertion from its clock pin is that of the flat clock check at the slow
# corner.
set flow(bank_clock_delays) {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set flow(bank_clock_delay_stages) 3
set flow(bank_clock_insertion) 188
# Bank 2's records reach heads placed under its own pins over short wires,
# and with its flops 3.9 ps ahead of them 624 hold buffers stood on those
# paths, so its flops land 10 ps after its heads (20 ps left 66 hold
# buffers there, but the flat skew reached 96.6 ps). Bank 0's records cross
# about 290 um of strip to theirs, and sign-off read them at +21.9 ps with
# the bank on its heads' mean, so its flops land 15 ps ahead.
set flow(bank_head_lag) {u_bank0 -15 u_bank2 10}
set flow(bank_head_pattern) {^u_merge\.g_bank\\?\[(\d+)\\?\]\.u_head\.}

# Routed, the bank pins may stand at most 20 ps apart at the slow corner, or
# the ECO stage slows the early banks' chains by threshold voltage. A bank's
# own sinks, from its earliest SRAM clock pin to its latest flop, spread over
# 74.9 ps (1.0 GHz) and 73.3 ps (1.1 GHz) in the flat clock check, which
# leaves 25 ps of the 100 ps skew to the pins, and 5 ps of it is kept for the
# recovery and for flat timing.
set flow(bank_pin_spread) 20
set flow(bank_pin_vts) {L R}

# Egress SRAM clock pins run 10 ps ahead of the flops, from a tree net within
# 100 um of the column, or within 200 or 300 um where every nearer net
# arrives late (SRAMs 2 and 3 ran 2 to 5 ps after the flops' mean at release
# 1.2). Each leaf drives two 25 fF pins, which a BUFx4f left at 105 ps of slew
# at the slow corner.
set flow(sram_clock_lead) 10
set flow(sram_clock_reach) 100.0
set flow(sram_clock_reach_max) 300.0
set flow(sram_clock_delays) $flow(bank_clock_delays)
set flow(sram_clock_buffers) {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Clock trees: the trunk's share of the 595 ps insertion is 300 ps. The top's
# own skew is bounded at 25 ps. Its registers hang under up to 13 levels that
# part early, and with the 5% derates on the parts that two registers do not
# share, 40 ps of tree skew showed as 56 ps against setup from the merge's
# closing flag to its beat register (routed, -18.4 ps). With 25 ps the routed
# cluster met setup by 21.8 ps and took 5,935 hold buffers against 6,605.
set flow(clock_skew) 25

# The trunk's share of the 595 ps insertion, to the latest bank clock pin
set flow(trunk_insertion) 300

# Double width and spacing on the trunk to the bank clock pins
set flow(trunk_rule) 1

# Hold margins as at the bank: 5 ps on estimated wires, and the rest on
# extracted wires in the ECO stage.
set flow(hold_margin) 5

# ECO on the routed cluster. Its hold repair aims at 10 ps: 5 ps for the
# flow's lead over sign-off at the fast corner (13.3 against 9.5 ps), and 5 ps
# for flat timing. Paths from input ports take 10 ps more, because flat timing
# counts their budgets from the mean arrival over the banks' flops too. On the
# 2.5:1 outline the ingest registers met hold by 10.9 ps in the ECO and missed
# it by 3.8 ps flat without it, and a 20 ps margin on every path took 2,249
# more hold buffers. The scan inputs are input ports like the others: at 1.1
# GHz, without that margin, the shift path from scan_in[13] into bank 3 met
# hold by 5.8 ps in the cluster's sign-off and missed it by 0.7 ps flat.
set flow(eco_hold_margin) 10
set flow(eco_port_hold_margin) 10

# Revision B can resize nothing, and the loads that its patch adds slow the
# paths that share them. Its late flag reads late_step[0], which slows the late
# counter's carry by about 30 ps: the counter met setup by 32.5 ps in
# revision A and by 2.5 ps in revision B on the layout of the power recovery.
# The ECO repairs the counter with that much more in hand, and the recovery
# stage leaves its cells as they are.
set flow(eco_patch_paths) {u_reg_core.u_late_count.value* 65}
# Chains 0 to 19 shift on clk_core and chain 20 on clk_reg.
set core_scan_inputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set flow(eco_port_hold_ports) [list \
  clk_core [concat {s_axis_* wm_bucket* m_axis_tready} $core_scan_inputs] \
  clk_reg  {reg_* scan_in[20]}]

# Hold buffers of the top's own cells, at most (make check-hold-buffers)
set flow(hold_buffer_limit) 1500

# Its setup repair aims at 30 ps, which the recovery then keeps (plan,
# Recovery), and its hold repair leaves every path at least that much.
set flow(eco_setup_margin) 30

# Recovery after the ECO keeps the ECO's 30 ps of setup
set flow(recover_setup_margin) $flow(eco_setup_margin)
set flow(recover_guard) 2.0

# Port paths are kept as they are. With them recovered, flat timing of the
# cluster missed the recovery check of bank 3's reset synchronizer by 53.4
# ps, on the reset buffers from rst_core_n, which the cluster's own timing
# reads up to the bank's pin only.
set flow(recover_keep_ports) 1

# Revision B's patch paths keep their slack. Recovered with the rest, the
# bank's stale-marker compare into u_merge.b4_data missed setup by 71.9 ps in
# revision B's rewire.
set flow(recover_keep_spare_groups) 1

# Path groups of the timing report by group (make pnr-cluster-groups), each a
# name, a startpoint and an endpoint pattern; the first match takes a path
set flow(path_group_threshold) 50
set flow(path_groups) {
  inputs {^[^/]+$} {.}
  outputs {.} {^[^/]+$}
  patch {.} {^u_reg_core\.u_late_count\.value}
  egress_read {^u_egress\.g_sram} {.}
  egress {.} {^u_egress\.}
  to_banks {.} {^u_bank\d/}
  from_banks {^u_bank\d/} {.}
  steering {.} {^u_(steer|ingest|watermark)\.}
  merge {.} {^u_merge\.}
  registers {.} {^u_reg_}
  other {.} {.}
}
