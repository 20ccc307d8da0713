# Bank partition settings

# Core outline
#
# The height is set by the SRAM stack: two fakeram_256x128 (84 um each) over a
# 36 um logic band, 756 rows of 0.27 um (204.12 um). The width is derived from
# the netlist for the utilization target (cells, taps and macros over the core).
# Placement added about 24% to the cell area of the scan netlist (taps, spares
# and repair), so the width is
#
#   (1.24 x scan cell area + macro area) / (0.54 x 204.12 um)
#
# For the planned 4,900 um2 of placed cells and 11,440 um2 of macros that is
# 148 um. The width never goes below four SRAM columns and two 20 um channels
# (106.9 um), so that the channels keep rows wider than the tap reach. The
# netlist of the RTL freeze gave 132.246 um, and that width is now fixed, so
# that every speed grade has the released outline (the 1.1 GHz netlist would
# give 132.3 um).
#
# The die reaches four rows (1.08 um) below the core, where the pins stand.
# With the pins on the core edge the router could not reach them past the
# bottom rail (57 spacing faults, all at y = 0). The other sides are flush.
set flow(rows) 756
set flow(core_space) {1.08 0 0 0}
set flow(utilization) 54.0
set flow(utilization_tolerance) 1.0
set flow(area_growth) 1.24
set flow(min_core_width) [expr {4 * 16.72 + 2 * 20.0}]

set flow(core_width) 132.246

proc core_sites {} {
  global flow
  set height [expr {$flow(rows) * 0.27}]
  set width [expr {([scan_cell_area] * $flow(area_growth) + [macro_area]) / ($flow(utilization) / 100.0 * $height)}]
  puts [format "floorplan: the netlist asks for %.3f um, the released width is %.3f um" \
    [expr {max($width, $flow(min_core_width))}] $flow(core_width)]
  return [expr {int(round($flow(core_width) / 0.054))}]
}

# Macros
set flow(table_master) fakeram_256x128
set flow(bitmap_master) fakeregfile_32x46
set flow(macro_halo) 2.0
set flow(macro_orients) {R0 MY}
set flow(min_row_width) 14.0

# Pins, all on the south edge, at their release 1.2 places (pins.txt)
set flow(pin_file) [file join [file dirname [info script]] pins.txt]
set flow(pin_layer_vertical) M5
set flow(pin_layer_horizontal) M4
set flow(pin_sides) {
  cmd_*       bottom
  rst_core_n  bottom
  rec_*       bottom
  par_*       bottom
  evt_*       bottom
  scan_*      bottom
  clk_core    bottom
}

# Routing and grid
set flow(signal_layers) M2-M6
set flow(clock_layers) M4-M6
set flow(top_layer) M6
set flow(top_supply_layer) M6
set flow(supply_pin_layer) M6

# Placement
set flow(place_density) 0.62

# Scan: four chains on clk_core
set flow(scan_chains) {
  clk_core {0 1 2 3}
}
set flow(scan_enable) scan_en
set flow(sync_first_stage) {*stage1*}
set flow(reset_sync_flops) 2

# Chains follow each gate net's flops along a curve, cut into runs where one
# step would be longer than this (um). Runs are then joined nearest end first.
set flow(scan_jump) 20.0

# Spares
# One set stands on every tile of a 24 um grid that holds rows, packed into
# three rows about 2.3 um wide. Neighbouring sets are at most 24 um apart, so
# every 30 um square of rows holds a whole set with 3.7 um to spare.
set flow(spare_tile) 24.0

# The share is aimed at the final layout. Repair, the clock tree and hold
# buffers grew the bank's logic from 2,608 to 2,965 um2 after the spares went
# in (last whole run before the packed sets).
set flow(spare_share) 0.03
set flow(spare_growth) 1.14

# Revision B patches want more sets around these groups. The stale-marker
# compare reads the B3 sample value, a 32-input AND of about 31 two-input
# gates, and the merge takes five gates more.
set flow(spare_groups) {
  u_merge.*           4
  u_lookup.b3_value*  5
}

# Set composition
set flow(spare_set) {
  SDFHx1_ASAP7_75t_R  2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R   1
  BUFx2_ASAP7_75t_R   1
}

# Views
set flow(macro_masters) {fakeram_256x128 fakeregfile_32x46}
set flow(blocks) {}

# Clock tree: 230 ps of insertion at the slow corner is the bank's share of the
# cluster's 595 ps
set flow(clock_skew) 40

# SRAM clock pins run 30 ps ahead of the flops to cover part of their 50 ps
# hold. Each is fed from a tree buffer at most 40 um away.
set flow(sram_clock_lead) 30
set flow(clock_lead_reach) 40.0
set flow(sram_clock_buffers) {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Hold is repaired on estimated wires with 5 ps in hand, the amount by which
# sign-off reads hold below the flow. What detailed routing takes (up to 10.6
# ps on one path) is repaired path by path in the ECO stage on extracted wires.
# With 25 ps in hand before routing the bank took about 4,000 hold buffers,
# mostly on direct scan connections (QN to SI) that meet hold by about 18 ps,
# and with 14 ps it took 1,583.
set flow(hold_margin) 5

# The ECO on extracted wires leaves 10 ps: the 3.6 ps by which sign-off reads
# hold below the flow, and about 5 ps by which a bank's paths read worse in
# flat timing of the cluster than alone.
set flow(eco_hold_margin) 10

# Revision B puts about 60 ps of spare gates on the forwarding paths into
# the merge's b4_data registers, and it can resize nothing. On the layout of
# the power recovery those paths had 58.5 ps in revision A and missed setup
# by 2.2 ps in revision B. Repaired to 95 ps, they reached 86.6 ps and
# revision B kept 0.7 ps, so the ECO aims at 125 ps. With release 1.3's
# mapping, whose sign gates reach further into the sum field, revision B
# keeps +3.1 ps at 1.0 GHz in the flow. Aimed at 150 ps, it kept +11.7 ps, but
# the bank's workload power rose to 66.502 mW, past the 66.50 mW of release
# 1.2, and the ECO reached no more than 120 ps on those paths.
set flow(eco_patch_paths) {u_merge.b4_data* 125}

# The bank meets timing at global route, where a full setup repair resized
# 645 cells on paths that met, 45 flip-flops among them (1.0 GHz grade),
# which the recovery leaves at their size. Its repair there takes only the
# failing paths.
set flow(route_failing_only) 1

# Hold buffers of the routed bank, at most (make check-hold-buffers)
set flow(hold_buffer_limit) 800

# Recovery after the ECO keeps 30 ps of setup. The bank's ECO sets no margin
# of its own, but every level must meet setup by 30 ps at sign-off, and
# sign-off reads the bank a little better than the flow does (+89.1 against
# +76.5 ps at release 1.1).
set flow(recover_setup_margin) 30

# A change is kept only with 2 ps beyond the margin, for the wires that the
# router lays anew and for the loads that later changes shift.
set flow(recover_guard) 2.0

# The cluster times the bank on its views and takes what the port paths have
# beyond their budgets. With the port paths recovered too, scan_en into the
# banks missed setup by 137.4 ps in the cluster's ECO, so they are kept.
set flow(recover_keep_ports) 1

# Revision B's patch paths keep their slack. Recovered with the rest, the
# bank's stale-marker compare into u_merge.b4_data missed setup by 71.9 ps in
# revision B's rewire, and by 244.8 ps with only the b4_data registers' own
# fan-in kept (flow(eco_patch_paths)).
set flow(recover_keep_spare_groups) 1

# Path groups of the timing report by group (make pnr-bank-groups), each a
# name, a startpoint and an endpoint pattern; the first match takes a path
set flow(path_group_threshold) 50
set flow(path_groups) {
  inputs {^[^/]+$} {.}
  outputs {.} {^[^/]+$}
  patch {.} {^u_merge\.b4_data}
  merge {.} {^u_merge\.}
  lookup {.} {^u_(lookup|table)\.}
  pipeline {.} {.}
}
