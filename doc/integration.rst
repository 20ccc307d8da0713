Elderberry-AGG integration
==========================

The cluster (``agg_cluster``) is a hard block of 596.052 x 238.68 um in ASAP7,
and the chip places it 16 times. Inside it, four copies of the bank partition
(``agg_bank``, 132.246 x 205.2 um) stand in a row along the north edge, the
top's own logic fills a 30.3 um strip below them, and the four egress SRAMs
stand in a column east of the fourth bank, beside a channel of rows along the
east edge. The cluster uses M1 to M7 and brings its supplies up as M7 straps, so
the chip's grid and wiring over it start at M8. This page gives what the chip
team needs to place, connect, time and test it. Ports and behaviour are in the
interface specification, and the reasons for the floorplan and budgets are in
the plan.

Every figure names the run that made it. Unless a line says otherwise, figures
are from the whole ``make signoff`` run of commit 33952bc (release 1.2), which
also writes the hand-off views and reads them back. Release 1.2 rebuilt the
bank's layout, but its LEF, pin order file and outline are those of release
1.1, file for file, so an abstract of the bank held from 1.1 stays valid.
Release 1.3 (commit 9290a4a) rebuilt the 1.0 GHz layouts again on the same
outlines and pins; its clock, latency and power figures are in *1.0 GHz grade
of release 1.3* below. The top's RTL changed after release 1.3, so the
cluster's netlist, layout and views of both grades are new since then (the
1.0 GHz cluster's of commit ffdab6f, the 1.1 GHz cluster's of commit 8d7b3bc);
their figures are in *Layouts of commit 8d7b3bc*, and the chip's tree should
balance the cluster by the latencies given there.

Views
-----

``make handoff`` writes the views of revision A under ``build/handoff/A/LEVEL/``,
with a ``SHA256SUMS`` file for the revision, and ``make handoff-revb`` those of
revision B under ``build/handoff/B/LEVEL/``. Revision A's levels come from
their recovery stages and revision B's from their ECOs, the final databases. Each level's folder holds:

==============================  =============================================================
file                            content
==============================  =============================================================
``LEVEL.gds``                   layout, with the cells and, in the cluster, the bank merged
                                in. The SRAMs have no layout in the kit and stay empty cells.
``LEVEL.lef``                   abstract, with every layer that the level uses blocked over
                                the whole outline
``LEVEL_slow.lib``,             timing model at SS, TT and FF, written one corner a session
``LEVEL_typical.lib``,          from the routed layout and its extracted wires
``LEVEL_fast.lib``
``LEVEL.v``                     netlist without taps and fill
``LEVEL.slow.spef`` and the     extracted parasitics
other corners
``LEVEL.func.sdc``,             the level's constraints in one mode, read on the final layout
``LEVEL.scan.sdc``              and written out again, self-contained
``LEVEL.pins.txt``              signal pins by edge, layer and position along the edge
==============================  =============================================================

Note that the kit's extraction rules hold one RC model, so the three SPEF files
of a level are the same extraction. The level's own SDC measures its port
budgets from the register nearest the mean clock arrival, through a helper of
the sign-off tool. The hand-off SDC is that file read on the final layout, with
its extracted wires at the slow corner, in the given mode, and written out by
the timer (``flow/lib/handoff_sdc.tcl``): every budget stands as a delay
against a named reference pin, and nothing is sourced. The rule fails when the
written file has no ``clk_core`` clock or still needs the helper; the same
test fails on the level's own SDC. Read back on
release 1.0's routed cluster in func mode, it gave the same worst setup slack
at the slow corner as the flow's final report (+47.4 ps); on the 2.5:1 layout
``make handoff-readback`` reads each written SDC back on the final layout
against the level's own and fails where their worst slacks or endpoints
differ. On release 1.2's layouts at the slow corner they agree: the cluster
at +48.0 ps setup and +30.3 ps hold in func mode (+207.4 and +30.3 ps in
scan mode), the bank at +75.2 and +33.6 ps. The cluster's timing model leaves out path exceptions with ``-through`` or
``-to`` (the timer warned of this when it wrote the model), so the clock
crossings inside the cluster may look tighter in the model than they are.

Outline
-------

==========================  ==========================  ==========================
item                        cluster                     bank
==========================  ==========================  ==========================
size                        596.052 x 238.68 um         132.246 x 205.2 um
die area                    142,266 um2                 27,137 um2
metal layers                M1 to M7                    M1 to M6
signal pin layers           M4 and M6 (west, east),     M5 (south)
                            M5 (south)
supply pins                 M7                          M6
power, workload at TT       299.2 mW                    66.6 mW
==========================  ==========================  ==========================

Areas and power are from ``runs/signoff.csv``. The banks are
placed unrotated (``N``) at y = 33.408 um and x = 5.952, 148.224, 290.496 and
432.768 um (``u_bank0`` to ``u_bank3``), which leaves 10.03 um channels between
them. The egress SRAMs stand mirrored (``FN``) at x = 570.048 um, SRAM 3 at the
foot (y = 33.408 um) and SRAM 0 at the top (y = 118.08 um). Pins and macro
places come from the floorplan.

Pins
----

All signal pins stand in a 1.08 um margin between the die edge and the core.
The north edge has none. Positions are the centres of the pin shapes, measured
from the west end of the south edge and from the south end of the west and east
edges, as in ``agg_cluster.pins.txt``.

=====  =======  ============================================  =====  ====================
edge   layer    ports                                         pins   position (um)
=====  =======  ============================================  =====  ====================
west   M4, M6   ``s_axis_tdata``, ``s_axis_tlast``            257    1.020 to 30.396
west   M4, M6   ``s_axis_tvalid``, ``s_axis_tready``,         34     12.348 to 14.652
                ``s_axis_tkeep``
south  M5       ``clk_core``                                  1      3.084
south  M5       ``rst_core_n``                                1      7.932
south  M5       ``wm_bucket``                                 12     36.348 to 37.404
south  M5       ``scan_in``, ``scan_out``, ``scan_en``,       44     68.508 to 496.188
                ``scan_mode``
south  M5       ``reg_*``                                     79     245.628 to 253.116
south  M5       ``clk_reg``                                   1      285.564
south  M5       ``rst_reg_n``                                 1      289.884
east   M4, M6   ``m_axis_tdata``                              256    33.616 to 123.804
east   M4, M6   ``m_axis_tlast``, ``m_axis_tready``,          3      33.468 to 33.564
                ``m_axis_tvalid``
=====  =======  ============================================  =====  ====================

Every south pin stands where release 1.0 put it (its pin list and this one
agree line for line on the south edge), so a chip built around release 1.0
connects the register port, the clocks, the resets and the scan pins
unchanged. The west and east pins moved with the outline: the ingest pins now
use M6 as well as M4 within the strip, and the egress pins stand beside the
SRAM column on the east edge.

The control pins of the ingest port stand among the ``s_axis_tdata`` pins, so
the two west rows overlap. The scan pins come in five groups: the pins of bank
``k``'s chains ``4k`` to ``4k+3`` under that bank (at 68.5, 210.8, 353.1 and
495.3 um), and the top's chains 16 to 20 with ``scan_en`` and ``scan_mode`` at
327.6 to 328.7 um.

The bank's 377 signal pins are all on its south edge on M5, between 36.7 and
97.9 um: ``cmd_*`` and ``rst_core_n`` at the west end, then ``par_*``, the
event and scan pins, ``clk_core`` at 66.108 um, and ``rec_*`` at the east end.

Clocks
------

``clk_core`` enters at the southwest corner. A balanced trunk in the strip
takes it to each bank's clock pin, and the bank's own tree of SLVT buffers
takes it on to the registers and SRAMs. ``clk_reg`` serves only the register
block and enters at 285.564 um on the south edge.

The plan allows 595 ps of insertion and 100 ps of skew over every sink of
``clk_core`` at the slow corner. The clock check reads both levels flat:

=============================  ==============  ==========  ===========  ==========
layout                         corner          insertion   skew         verdict
=============================  ==============  ==========  ===========  ==========
``make signoff`` at 435c2c7    slow            439.2 ps    86.7 ps      passes
(release 1.0, 2.27:1)
``make signoff`` at 72a6b69    slow            491.6 ps    84.9 ps      passes
``make signoff`` at 72a6b69    typical         393.3 ps    62.2 ps      passes
``make signoff`` at 72a6b69    fast            342.3 ps    49.7 ps      passes
``make signoff`` at 33952bc    slow            511.7 ps    82.0 ps      passes
(release 1.2)
``make signoff`` at 33952bc    typical         401.8 ps    61.1 ps      passes
``make signoff`` at 33952bc    fast            343.9 ps    51.0 ps      passes
=============================  ==============  ==========  ===========  ==========

In release 1.2 the top's registers see ``clk_core`` 455.4 to 501.7 ps after
the pin at SS (mean 487.6 ps), the banks' registers 462.9 to 511.7 ps, the
banks' SRAMs 429.7 to 496.8 ps, and the egress SRAMs from 22.3 ps ahead of the
top's mean to 4.8 ps after it. The chip's tree should balance the ``clk_core``
pin of each cluster by the latency that the cluster's timing model gives,
because every port budget is measured from the registers' mean clock arrival
and not from the pin. The models' clock tree arcs, read at 20 ps of input slew
on a rising edge (``make handoff-readback``):

=========  ===============================  ===============================  ====================
corner     cluster ``clk_core``, max / min  cluster ``clk_reg``, max / min   bank ``clk_core``
=========  ===============================  ===============================  ====================
SS         465.7 / 378.6 ps                 75.8 / 71.7 ps                   188.1 / 130.7 ps
TT         370.6 / 304.8 ps                 61.6 / 58.0 ps                   151.0 / 106.5 ps
FF         320.0 / 264.0 ps                 54.0 / 50.8 ps                   131.7 / 91.6 ps
=========  ===============================  ===============================  ====================

Release 1.0's model gave 408.4 and 316.8 ps at SS and 283.8 and 226.1 ps at
FF; release 1.1's, read the same way after its release, 443.9 and 352.5 ps at
SS and 317.2 and 261.9 ps at FF. The cluster model's late latency lies 21.9 ps
under the flat mean arrival of the top's registers at SS, because the model
reaches the registers that the port paths use. ``clk_reg`` has 89.7 ps of
insertion at SS over its 58 sinks in the flat check.

Supplies
--------

``VDD`` and ``VSS`` each have 56 M7 straps, 0.544 um wide, running north to
south. Fifty-five span the whole height, and one (at x = 427.3 um for ``VDD``
and 428.2 um for ``VSS``) starts at y = 28.4 um. The chip joins them from M8.

The plan shares the static drop of 3% per rail between the levels:

=========  ======  ===================  ==============================
level      share   at 0.63 V            sign-off
=========  ======  ===================  ==============================
bank       1.0%    6.3 mV               0.35% (2.4 mV)
top        2.0%    12.6 mV              0.94% (6.6 mV)
=========  ======  ===================  ==============================

Sign-off feeds each level over all its supply pins at once, so the drop of the
chip's grid up to the M7 straps comes on top of these figures. The top's
sign-off figure also leaves out the banks' current. The flow's own analysis,
with 81.0 mW for each bank, put the top at 0.88% (*Power grids of the bank and
the cluster*, Cluster).

Power
-----

Sign-off reads power at the workload run of the testbench at the typical
corner, with each SRAM's Liberty power and the plan's per-SRAM estimate on
top, and the cluster's figure includes its four banks. ``make power-report``
splits it by group.

============================  ============  ============
figure                        bank          cluster
============================  ============  ============
power at the workload         66.449 mW     298.162 mW
SRAMs                         58.906 mW     25.269 mW
banks                                       265.796 mW
logic (the rest)              7.543 mW      7.097 mW
clock network                 1.950 mW      1.919 mW
============================  ============  ============

Release 1.1 read 66.555 and 299.161 mW. The SRAM figures are estimates (see
below), and the sign-off configurations hold both totals as goals (66.50 and
298.4 mW).

Port budgets
------------

Each budget is the delay allowed outside the cluster, measured from the mean
clock arrival at the cluster's registers. Minimum delays are 0 everywhere, so
an input must not change before that mean arrival, and an output is not
expected to change before it either. Inputs are timed as driven by
``BUFx2_ASAP7_75t_R`` and outputs into 10 fF.

======================================  =====  ========  ==============  ===============================
port                                    dir    clock     outside         inside
======================================  =====  ========  ==============  ===============================
``s_axis_tdata``, ``s_axis_tkeep``,     in     clk_core  500 ps          470 ps less setup
``s_axis_tvalid``, ``s_axis_tlast``
``s_axis_tready``                       out    clk_core  500 ps          the rest of the cycle
``wm_bucket``                           in     clk_core  400 ps          one input register
``m_axis_tready``                       in     clk_core  450 ps          the rest of the cycle
``m_axis_*``                            out    clk_core  450 ps          520 ps from the output register
``reg_*``                               both   clk_reg   4.0 ns          the rest of the 10 ns cycle
``scan_in[19:0]``, ``scan_out[19:0]``,  both   clk_core  200 ps, and     the rest of the cycle
``scan_en``, ``scan_mode``                               2.0 ns in scan
                                                         mode
``scan_in[20]``, ``scan_out[20]``       both   clk_reg   as above        the rest of the cycle
``rst_core_n``, ``rst_reg_n``           in     none      1,000 ps to     no hold check
                                                         the reset
                                                         synchronizers
======================================  =====  ========  ==============  ===============================

Inside, every bank port is a register on both sides, and the bank keeps 600 ps
of the cycle for itself. The budgets hold in both modes.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The cluster takes ``rst_core_n`` raw to each
bank, which synchronizes it again for itself.

================  ========  ======================  ========================================
reset             domain    shortest assertion      after release
================  ========  ======================  ========================================
``rst_core_n``    clk_core  8 ``clk_core`` cycles   ``s_axis_tready`` rises within 64 cycles
``rst_reg_n``     clk_reg   4 ``clk_reg`` cycles    the register port takes a new request
================  ========  ======================  ========================================

The logic behind each synchronizer is reset synchronously, so each clock must
run while its reset is low. The two resets may be asserted together.

The port outputs change only at rising edges of their clocks, also when a reset
is asserted between edges: ``s_axis_tready`` and ``m_axis_tvalid`` fall at the
first ``clk_core`` edge after ``rst_core_n`` falls, and ``reg_ack`` at the first
``clk_reg`` edge after ``rst_reg_n`` falls. A transfer at that edge completes: a
beat on ``s_axis_*`` is accepted and then cleared by the reset, a beat on
``m_axis_*`` has left, and an acknowledge answers its register transfer (interface
specification, *Resets*). The reset pins reach only the reset synchronizers and
need no timing against the clocks.

Scan and test modes
-------------------

Every flip-flop is a scan flip-flop except the twelve of the reset
synchronizers. A chain joins the ``QN`` of one flip-flop to the scan input of
the next, and some chains invert for that reason. Each clock's flip-flops are
ordered by the clock leaves that they will hang from and cut into chains of
equal length (plan, *Scan*). The lengths below are from the scan shift check of
``make signoff``. Each bank chain holds about 25 spare
flip-flops (98 a bank), the top's chains 16 to 19 hold 67 between them, and
chain 20 the two spare flip-flops on ``clk_reg``.

===========  ===================================  ========  ===========  ====================
chains       through                              clock     flip-flops   inverting
===========  ===================================  ========  ===========  ====================
0 to 15      bank ``k`` holds ``4k`` to ``4k+3``  clk_core  1,175 or     ``4k``
                                                            1,176
16 to 19     the top                              clk_core  1,278 or     17 and 19
                                                            1,279
20           the register block                   clk_reg   56           no
===========  ===================================  ========  ===========  ====================

The cluster has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``scan`` both are 1, and the chains shift at 100 MHz on both clocks with the
synchronized resets held inactive. Capture with ``scan_en`` at 0 and
``scan_mode`` at 1 is not one of the timed modes.

Revisions
---------

Revision B changes two behaviours, described in the interface specification
(Revision B): a sample with the stale marker updates only ``last``, and STATUS
bit 24 becomes a sticky late-sample flag, cleared by a write to LATE_CLEAR
(0x00C). The ports, outline, pins and supplies stay as they are. The change is a
metal-only ECO on the spare cells of revision A, so the front-end layers must
not change. ``make check-xor`` compares every layer up to and including V0 of
each level's revision A and B layouts, flattened, and fails on any difference
or on a layer that only one of them has.

Both levels of revision B are built by ``make signoff`` (or ``make
signoff-revision-b`` on a built revision A), both XOR clean against revision A
through V0, and both are signed off. Revision B's GDS differs above V0 only,
and its timing views, SPEF and netlist differ too. Its LEF, pin order and
constraints are those of revision A.

In the revision B cluster the ports that a stale partial clears
(``m_axis_tdata`` bits 31, 63, 95 to 127, 159 and 192) leave through a gate
after the output register, so their clock-to-output is longer than revision
A's; revision B's timing views carry the new arcs. Revision A keeps slack for
the paths that revision B lengthens: its ECO repairs the bank's forwarding
paths into ``b4_data`` to 125 ps and the top's late counter to 65 ps, and its
recovery stage leaves them alone. In release 1.2's flow timing revision B's
changed paths keep from +131.5 ps (the stale flag to SRAM 3) upwards.
Eleven spare flops of the cluster now hang on the egress clock gates' leaves
and sit at new places in their scan chains; the chains keep their lengths.

1.1 GHz grade
-------------

The 1.1 GHz grade (``clk_core`` at 909 ps) has the same outline, pins, pin
order, supplies and views as release 1.2, so it drops into the same place of
the chip floorplan; only the timing views, netlists, SPEF and GDS differ. Its
port budgets keep their share of the period: ingest 455 ps, watermark 365 ps,
egress 410 ps outside the cluster (plan, *Speed grades*). ``make GRADE=1100
handoff`` writes its views under ``build/grade_1100/handoff/A/LEVEL/``, and the
SDC of each mode carries the 909 ps period. The figures below come from ``make
signoff-1100`` of a clean checkout of commit 7f33e1c, in which all four levels
of the grade gave SIGNOFF PASS; it is not yet a release (the README says what
is open).

The bank's LEF and both levels' pin lists are byte for byte those of release
1.2. The cluster's LEF gives its 229 east-edge pins (M4) 70 nm of depth where
release 1.2's had 69 nm, with the same centres, layers and order. The
hand-off SDC read back on the final layout times it as the level's own SDC
does: the cluster at +30.5 ps setup and +33.3 ps hold in func mode (+246.2 and
+33.3 ps in scan mode), the bank at +31.5 and +15.3 ps, at the slow corner.
The models' clock tree arcs at 20 ps of input slew on a rising edge:

=========  ===============================  ===============================  ====================
corner     cluster ``clk_core``, max / min  cluster ``clk_reg``, max / min   bank ``clk_core``
=========  ===============================  ===============================  ====================
SS         420.8 / 335.5 ps                 71.6 / 66.6 ps                   192.7 / 119.8 ps
TT         339.2 / 267.4 ps                 57.0 / 53.9 ps                   156.1 / 94.8 ps
FF         297.0 / 231.2 ps                 49.0 / 46.5 ps                   137.3 / 81.4 ps
=========  ===============================  ===============================  ====================

Read flat, ``clk_core`` reaches its sinks with 452.2 ps of insertion and 80.1
ps of skew at the slow corner, 361.7 and 68.2 ps at typical and 315.2 and
63.1 ps at fast. The egress SRAMs run -0.2 to 7.5 ps ahead of the top's mean
arrival at the slow corner, short of the planned 10 ps. Power at the workload
(typical corner) is 72.950 mW for a bank and 327.08 mW for the cluster with
its banks, with the SRAM estimates scaled with the clock (3.3, 0.55 and 0.88
mW). The static drop is 0.38% in a bank and 1.01% in the top.

1.0 GHz grade of release 1.3
----------------------------

``make signoff`` of a clean checkout of commit 9290a4a rebuilt the 1.0 GHz
grade with the flow of release 1.3, and all four of its configurations gave
SIGNOFF PASS. The bank's LEF and both levels' pin lists are byte for byte those
of release 1.2, and the cluster's LEF differs from release 1.2's as the 1.1 GHz
grade's does (below). The cluster's tree is shorter than release 1.2's, so the
chip's tree should balance the cluster by these latencies and not by release
1.2's. Read flat, ``clk_core`` reaches its sinks with 478.4 ps of insertion and
86.9 ps of skew at the slow corner, 381.3 and 68.9 ps at typical and 332.2 and
64.0 ps at fast; the bank clock pins see it at 258.9 to 270.6 ps at the slow
corner. The models' clock tree arcs at 20 ps of input slew on a rising edge:

=========  ===============================  ===============================  ====================
corner     cluster ``clk_core``, max / min  cluster ``clk_reg``, max / min   bank ``clk_core``
=========  ===============================  ===============================  ====================
SS         445.5 / 353.9 ps                 68.2 / 63.5 ps                   198.8 / 123.5 ps
TT         357.6 / 286.0 ps                 54.7 / 51.1 ps                   160.1 / 101.8 ps
FF         313.1 / 247.1 ps                 47.3 / 44.2 ps                   140.2 / 87.7 ps
=========  ===============================  ===============================  ====================

The egress SRAMs run 14.1 to 23.3 ps ahead of the top's mean arrival at the
slow corner, against the planned 10 ps. The hand-off SDC read back on the final
layout times the cluster at +32.8 ps setup and +28.6 ps hold in func mode
(+276.9 and +28.6 ps in scan mode) and the bank at +31.6 and +33.1 ps, at the
slow corner. Power at the workload (typical corner) is 66.488 mW for a bank
and 298.20 mW for the cluster with its banks; the static drop is 0.49% in a
bank and 0.88% in the top.

Layouts of commit 8d7b3bc
-------------------------

Commit 1c4e5c6 changed the top's RTL (interface specification, *Watermark*,
*Register port* and *Resets*), and both grades' clusters were laid out again
by the same flow on the same outlines, pins and floorplan scripts; commits
705d7ce, ffdab6f, 1adde8e and 8d7b3bc changed the cluster's ECO and recovery
stages, and the clusters were laid out again. The 1.0 GHz cluster came out at
the last two as at ffdab6f (the same netlist and extraction). The 1.1 GHz
cluster's ECO slowed bank 0's clock pin by 8.7 ps (plan, *Clocks*) and
repaired setup a second time on its extraction. The banks' layouts gave release
1.3's figures again. The figures below come from the steps of ``make signoff``
and ``make signoff-1100`` at commit 1adde8e, and for the 1.1 GHz cluster at
8d7b3bc, on the builds of clean checkouts.
Read flat at the slow corner, ``clk_core`` reaches its sinks with 474.1 ps of
insertion and 89.7 ps of skew at 1.0 GHz (381.2 and 71.5 ps at typical, 332.7
and 64.6 ps at fast), and with 516.1 and 90.9 ps at 1.1 GHz (418.0 and 77.9
ps, 367.0 and 71.5 ps). The cluster models' clock tree arcs at 20 ps of input
slew on a rising edge:

=========  =======================  =======================  =======================  =======================
corner     1.0 GHz ``clk_core``     1.0 GHz ``clk_reg``      1.1 GHz ``clk_core``     1.1 GHz ``clk_reg``
           max / min                max / min                max / min                max / min
=========  =======================  =======================  =======================  =======================
SS         441.7 / 346.0 ps         71.2 / 66.9 ps           477.0 / 380.5 ps         70.3 / 64.8 ps
TT         357.7 / 282.4 ps         56.7 / 54.1 ps           390.0 / 308.0 ps         56.0 / 51.7 ps
FF         313.7 / 246.1 ps         48.8 / 46.6 ps           344.7 / 269.5 ps         48.1 / 44.4 ps
=========  =======================  =======================  =======================  =======================

The bank models' arcs are those of release 1.3. The egress SRAMs run 2.2 to
7.3 ps ahead of the top's mean arrival at 1.0 GHz and 11.7 to 17.2 ps at 1.1
GHz, against the planned 10 ps. The hand-off SDC read back on the final layout
times the 1.0 GHz cluster at +30.6 ps setup and +26.6 ps hold in func mode
(+286.6 ps setup in scan mode), and the 1.1 GHz one at +31.6 and +27.1 ps
(+237.4 ps). Power at the workload (typical corner) is 298.32 mW for the 1.0
GHz cluster with its banks and 327.33 mW at 1.1 GHz, and the top's static drop
is 0.91% and 0.98%.

Estimates and open points
-------------------------

* A bank's own sinks spread about 75 ps from its clock pin, so the cluster's
  flat skew follows the spread of the four bank pins, which the ECO holds
  within 20 ps (17.3 ps flat at 1.1 GHz, 14.8 ps at 1.0 GHz). The spread lies
  inside the cluster, so the chip's tree cannot take it back.

* The SRAMs have typical Liberty only. Every corner reads the same view with a
  10% derate, so paths through the SRAMs, power and drop are estimates.
* The record throughput of one a cycle holds for series spread over the banks
  and their bitmap rows. A bucket with long empty stretches in a bank's bitmap
  drains slower (plan, Eviction walker).
* The drc deck ran on a sample of windows (59 of 294 in the bank, 288 of 1,440
  in the cluster), LVS traced the metal to the cells' pins without extracting
  devices, and the kit has no antenna rules.
* The XOR check passes on both levels of revision B against revision A, and
  fails on a layout with one cell moved by a site (its faulty case).
