Cluster outline at 2.5:1
========================

Release 1.0 signed the cluster off at 571.2 x 251.1 um (2.27:1), against the
specification's rectangle of about 2.5:1, because the strip under the banks
held the four egress SRAMs (28 um tall) and could not be lowered. The outline
trial (Cluster outline trial, 2.5:1) had moved the SRAMs to a column east of
bank 3 and stopped at placement. This record takes that outline through
closure and sign-off of both revisions. The bank, its layout and its views do
not change: its place stage, rebuilt by the same ``make signoff``, matches
release 1.0's DEF line for line at every stage.

Floorplan
---------

The die is 596.0 x 238.7 um (2.50:1, 142,266 um2), with 880 rows and a strip
of 30.3 um of rows. The derivation is in the plan (Floorplan, Cluster). The
floorplan script now does what the trial did by hand, and what the plan review
asked for (rows 16 to 19 of the review table):

* The egress SRAMs stand in a column found by a query of their master, stacked
  by the index in their names from the top down, so that SRAM 3 (bit 250 of
  the buffer word, revision B's flag) stands at the foot beside the strip.
  Mirrored, their pins face a 16.5 um channel along the east edge.
* Every row above the column is removed (342 rows).
* The south pins are placed from a list generated from release 1.0's pin list
  (``flow/agg_cluster/south_pins.txt``), not from the core's middle. The
  ingest pins take M4 and M6 (51% of the window at the minimum spacing,
  against 95% on M4 alone). The egress window is the column's height, read
  from the placed SRAMs.

Two faults showed on the way. Stacked at 28 um, SRAMs 1 and 2 had their pins
off the M4 tracks and the router stopped (``DRT-0073``, 416 pins without
access); with the origins on the 0.192 um grid the abutting SRAMs left 32 nm
between their wide M4 shapes, three spacing markers after routing. The stack
now keeps 0.22 um between neighbours.

Placement
---------

The first runs of the new outline were worse than release 1.0 where the
placer, not the outline, put cells far from what they serve:

* The four command repeaters, which the plan puts under their banks, sat by
  the steer at the west end, so bank 3's commands crossed 360 um of strip
  after the repeater (-115.9 ps at global route). Each repeater is now pulled
  under its bank's command pins, with the buffers and inverters that drive
  those pins (a first pull without them left bank 3's QN inverters at the west
  end: -421.4 ps).
* Revision B's stale compare reads beat register bits 160 to 191 and 248 to
  249. The placer left 248 and 249 at either end of the register, 235 um
  apart; they now join the other compared bits.
* The spare grid gave 3.68% of the logic to spares with the trial's groups.
  With no rows above the column, a 26 um grid (two rows of tiles in the
  strip, one column in the channel) and groups for revision B only (four sets
  at the cleared sum bits, two at the compared beat bits) and for the
  register block's ``clk_reg`` (two sets), the routed share is 3.40%. Spare
  flops stay out of placement repair at the cluster.

The trial's worst placed path, from the read select of bank 1's head to the
partial-ready flag of bank 0's lane through an AO32 driving 3.5 fF, now reads
+99.4 ps at placement (its AO32 drives 3.35 fF); the same probe gives +90.3 ps
on release 1.0's placement. The worst placed path is now the register block's
full counter (+59.3 ps, from ``full_step[0]``). The heads of all four banks
still sit under banks 2 and 3 (x = 295 to 426 um), as in release 1.0; no rule
moves them.

Clock tree
----------

The tree builder puts the egress SRAMs on the banks' macro tree. In the
column that clocked them about 60 ps ahead of the flip-flops that write them,
and revision B's flag path into SRAM 3 missed setup by 134.9 ps after its
rewire. The SRAM clock pins are now left out of the tree; each SRAM then takes
a leaf buffer beside its pins, fed from the tree net within 100 um that brings
it nearest to 10 ps ahead of the top's mean arrival. One buffer for all eight
pins (200 fF) dropped 21.4 mV at the channel's edge at sign-off (3.06%,
against the top's 2.0%), and a BUFx4f per SRAM left 105 ps of slew at the
pins; the leaves are now BUFx12f or BUFx16f, one per SRAM.

With the SRAMs off the macro tree, the top's tree reached its flip-flops
about 40 ps after the banks' flip-flops, and the flat cluster's skew was 100.4
ps at the slow corner. One BUFx12f beside each bank's clock pin brings it to
84.9 ps::

    group       sinks   earliest       mean     latest     spread
    bank_pin        4      269.1      274.6      279.2       10.1
    bank_flop   18820      442.0      456.7      482.5       40.5
    bank_sram      40      406.7      433.2      455.9       49.1
    top_flop     5160      455.4      479.6      491.6       36.2
    top_sram        4      456.8      460.6      464.2        7.4
    all         24024      406.7      461.6      491.6       84.9
    clk_core slow: insertion 491.6 ps (limit 595), skew 84.9 ps (limit 100)

ECO stage
---------

Two margins were found at sign-off and in the flat own check, and set in the
cluster's ECO:

* Sign-off's slack check failed at -11.2 ps, ``m_axis_tready`` to the
  register block's ``close_step``, which the flow read at +7.8 ps. Port
  budgets count from the mean clock arrival, and sign-off's extraction puts
  it about 30 ps later (its reference pin at 508 ps against the flow's 478
  ps). The ECO's setup repair now aims at 30 ps.
* Flat timing failed hold at the fast corner by 3.8 ps on ingest registers
  fed from ``s_axis_tdata``, which met hold by 10.9 ps in the flow. A 20 ps
  hold margin on every path cost 2,249 more hold buffers; instead the paths
  from input ports take 10 ps more than the others.

Revision B
----------

Revision B's mapping (``eco/revision_b/cluster.tcl``) was run on the new
revision A layout before the outline was taken, and again on each layout
after it. On the final layout it maps 13 clones of the output flag, which is
more than one new gate may drive (10), so the select's last NAND2 is now
doubled, each copy beside half of the clones. The mapping stage's slack of
every changed path, revision A extracted and revision B with its new wires
estimated::

    endpoints      setup A  setup B est       hold A   hold B est
    cleared         307.2        208.9         38.1         44.0
    stale_bit          Inf         82.8          Inf        177.9
    compared        268.5        263.9        106.2        109.5
    status          550.1        452.4         43.9         62.6
    flags             Inf        395.3          Inf         72.7
    flag              Inf        364.2          Inf         33.4

In ``make signoff`` of commit bd88049 the compare's last NOR2x1 drove 117 um
to the one buffer on the way to SRAM 3 and its slew of 326 ps failed sign-off's
electrical check of ``agg_cluster_revb`` (limit 320 ps), while every other
check of the four configurations passed. Two spare buffers now share that
wire, and the rewire stage reads setup +13.9 ps on the stale flag's path and
hold +10.7 ps on extracted wires. The figures of the mapping above are those of
the final run.

Results
-------

Both columns are whole ``make signoff`` runs from clean checkouts:
release 1.0's figures from commit d16495a, which gave the same layout as the
baseline of commit 2c0c7c3, and the new ones from commit 72a6b69
(``PNR_THREADS=4``, ``SIGNOFF_CORES=14``, ``--record``). Its revision A layouts
equal those of the run of commit bd88049 line for line, where the
congestion, timing-stage and clock figures were first read. Setup is at the slow
corner, hold at the fast corner. Flow figures come from the stages' reports,
the congestion from ``make pnr-cluster-cuts`` on each build's routed database.

=======================================  =========================  =========================
figure                                   release 1.0 (2.27:1)       release 1.1 (2.50:1)
=======================================  =========================  =========================
die                                      571.2 x 251.1 um,          596.0 x 238.7 um,
                                         143,418 um2                142,266 um2
strip of rows                            42.8 um                    30.3 um
egress SRAMs                             in the strip, east end     column east of bank 3,
                                                                    33.4 to 146.1 um
busiest strip cut at global route        x = 327.2 um               x = 315.8 um
wires at that cut (M2, M4, M6)           291, 448, 272              301, 427, 263
wires over the strip's tracks            1,011 of 2,862 (35%)       991 of 2,084 (48%)
router usage with reserve (M2, M4, M6)   74%, 72%, 81%              83%, 88%, 92%
edges over adjusted capacity, over       219, 0                     125, 0
tracks (route stage)
setup at placement                       +74.2 ps                   +59.3 ps
setup after the tree                     +0.5 ps                    -4.2 ps
setup at global route, after routing     -131.5 ps, +47.3 ps        +5.4 ps, +17.0 ps
setup, hold after the ECO (flow)         +47.4 ps, +10.9 ps         +30.0 ps, +10.7 ps
setup, hold at sign-off                  +55.8 ps, +7.1 ps          +39.5 ps, +9.4 ps
flat timing (func), setup and hold       +47.4 ps, +8.1 ps          +30.0 ps, +9.0 ps
insertion, skew at slow (flat)           439.2 ps, 86.7 ps          491.6 ps, 84.9 ps
insertion, skew at fast (flat)           301.4 ps, 53.5 ps          342.3 ps, 49.7 ps
egress SRAM lead at slow                 2.7 to 10.5 ps             15.4 to 23.4 ps
hold buffers                             3,327                      3,083
cells (top, final)                       20,164                     20,509
SLVT share of the top's cells            6.7%                       17.8%
wire length (sign-off)                   402,609 um                 426,660 um
power, workload at TT                    298.3 mW                   299.2 mW
static drop of the top                   1.02%, at egress SRAM 1    0.93%, at SRAM 2's clock
                                         in the strip               leaf in the channel
spare sets, share                        56, 3.35%                  58, 3.40%
=======================================  =========================  =========================

The strip's busiest cut carries about as many wires as before on 27% fewer
tracks; no gcell edge exceeds its track count, and routing ended without DRC
markers. Setup at placement and after the tree reads lower than at 1.0, and the
routed and signed-off setup is 16.3 ps lower (+39.5 ps). The SLVT share rose
from 6.7% to 17.8%, almost all of it from the repair at global route (18.5%
after that stage), still half the 35% limit. The release 1.0 egress SRAM
leads were measured by the present clock check on release 1.0's layout.

Sign-off of revision A::

    SIGNOFF PASS agg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS agg_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on revision A in the same run: the floorplan check of
both levels with the outline rules, scan shift through all 21 chains, the
four-state runs, flat timing in both modes, the clock check at slow, typical
and fast, SLVT share, utilization and channels, and the spare check under its
new coverage rule.

Sign-off of revision B in the same run::

    SIGNOFF PASS agg_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS agg_cluster_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +39.0 ps and hold +9.4 ps at the cluster, and every own check
passing on revision B's layouts (run record *Revision B metal-only ECO*).

Unchecked or open
-----------------

* The cluster's timing model of the new layout was written by ``make
  handoff``, but its clock latencies were not read again for the integration
  notes.
* The heads of the merge still stand under banks 2 and 3, far from the record
  pins of banks 0 and 1; no placement rule moves them, and the path that the
  outline trial named now meets +99.4 ps at placement.
* Inside the frozen bank, one buffer net reads up to 65.7 ps of slew at buffer
  inputs at the typical corner; its sinks stay under 60 ps.
