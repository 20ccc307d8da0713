1.1 GHz speed grade
===================

The 1.1 GHz grade is release 1.2's design at 909 ps: the same RTL, outlines,
bank pins and pin order, cluster pins and floorplan, with the port budgets
at the same share of the period (plan, *Speed grades*). The trial at
placement (run record *1.1 GHz trial*) found the bank closed with room to
spare and the cluster 24 ps short after routing, for three reasons: the
flow's own constraint mode timed a scan-only path at the functional period
and stalled the ECO's repair behind it, the ECO's hold repair at the ingest
ports spent setup that it had just repaired, and the flow's extraction read
the cluster's long nets lighter than sign-off's, which release 1.2 had paid
for with 5% extra late derates. The RTL did not change.

Closure steps
-------------

Each step was judged on the routed cluster of the grade with the report by
group of the design (``make GRADE=1100 pnr-cluster-groups``, slow corner,
func mode). Figures are worst setup slack in ps.

==================================  ========  ========  ========  =========  ==========  ==========
step                                flow WNS  inputs    merge     steering   flow WNS    SLVT after
                                    (ECO)     (ECO)     (ECO)     to bank 3  (recovery)  recovery
==================================  ========  ========  ========  =========  ==========  ==========
trial, release 1.2's flow           -24.0     +19.6     -3.5      +119.5     -22.8       6.8%
1. ``scan_en`` in the flow's mode   not kept  +76.7     +83.9     not read   not kept
2. open extractor, no 5% derates    +4.8      +6.9      +76.9     +37.2      +8.4
3. hold repair keeps the margin     +24.9     +49.7     +76.9     +37.2      +26.0       4.7%
==================================  ========  ========  ========  =========  ==========  ==========

The flow's WNS is in its own mode, in which ``scan_en`` is free; from step 1
on, its worst path is ``scan_en`` into a ``clk_reg`` register's scan enable
under the crossing's ``set_max_delay`` (+24.9 ps at step 3), which neither
sign-off mode has. The groups are in func mode. Step 1's run was overwritten
before its steering group and flow WNS were copied out.

Step 1. In the flow's own mode the SDC leaves ``scan_en`` free, so that
shift paths get hold repair, and that timed ``scan_en`` into the banks'
scan enable pins at 909 ps (-24.0 ps against bank 3, the flow's WNS in every
routed stage). The path exists only in scan mode, whose 10 ns period
sign-off times with the 2 ns scan budget. The flow's mode now gives it ten
periods (``set_multicycle_path -setup 10 -from scan_en``, hold at the same
edge). With the path gone the ECO's setup repair worked again, and the merge
path that it had left at -3.5 ps came to +83.9 ps.

Step 2. Flow and sign-off now extract alike (run record *Extraction against
sign-off*), so the cluster ECO's and both recoveries' 5% extra late derates
were removed. The recovery then spends down to its 30 ps margin where
release 1.2's stopped about 45 ps higher. The ECO ended at +4.8 ps: its hold
repair at the ingest ports, with 10 ps more margin there, had put delay on
``s_axis_tvalid``'s net and taken its paths from +88.7 ps to +6.9 ps.

Step 3. The ECO's hold repair now keeps the setup repair's margin
(``repair_timing -hold -setup_margin 30``), and ``s_axis_tvalid`` keeps +49.7
ps. The ECO ends at +24.9 ps (steering into bank 3's repeater, +37.2 ps in
func mode), the recovery at +26.0 ps with the SLVT share at 4.7%.

Step 4. The bank's setup repair at global route resized 645 cells on paths
that met (``RSZ-9969``), 45 flip-flops among them, which the recovery leaves
at their size, and the 1.0 GHz bank's workload power came to 66.518 mW
against the 66.50 mW that release 1.2 holds it to. The bank now keeps that
repair to failing paths (``flow(route_failing_only)``, a hook of the layout
tool; tools notes). The recovered bank's flow power fell 0.6% at 1.0 GHz and
1.8% at 1.1 GHz, and sign-off's workload power of the 1.0 GHz bank read
66.497 mW. The cluster keeps the full repair: limited the same way, its 1.1
GHz grade left the route stage at -22.9 ps and the recovery at +13.3 ps.

Step 5. Revision B's bank mapping failed on the new layouts. On the 1.1 GHz
bank its own simulation found ``u_merge.b4_data[63]`` (min[31]) taking a
stale sample: synthesis at 909 ps folds the compare into that bit as
``value[31] | old_min[31] & ~first_load``, which gating the selects does not
reach. On the 1.0 GHz bank the simulation passed and sign-off's equivalence
found 31 max bits differing: the netlist now carried the above compare, the
mapping gated it, and revision B does not (its ``take_max`` is ``first_load &
~stale | above``), which equivalence sees because it takes the marker flop and
the value registers as free. The mapping now simulates 2,048 patterns with
corner values of the sample and of the old min and max, never gates the above
compare, gates every take_min or take_max net that still takes a stale
sample, and gives a min or max bit that still does the gated sign in its own
cone. Sign-off's equivalence then passed both grades' banks.

Step 6. The 1.1 GHz netlist asked for a 132.3 um bank (132.246 um released)
and its pins came out in another order, as did the cluster's egress pins. The
bank's width is now fixed at the released 132.246 um, and both levels place
their pins from release 1.2's pin lists (``flow/agg_bank/pins.txt``,
``flow/agg_cluster/pins.txt``). Both grades' bank LEF and pin list now equal
release 1.2's, file for file.

Step 7. With the released pins the 1.1 GHz bank was placed anew, and
revision B's bank then missed setup by 166.1 ps in the flow (94 ends), on
paths from the B3 source through the count's zero test to the min and max
fields. The mapping gated ``old_count[0]`` ahead of a NOR2 that the count's
increment and first_load's zero test share, so first_load took that gate and
its own in series, 25 um from their loads. Keeping first_load ungated in the
min field, where the whole take_min is gated, brought it to -37.8 ps. Copying
the shared NOR2 from a spare for the count's loads, so that first_load keeps
the plain bit, brought it to +18.1 ps; the 1.0 GHz bank's revision B went
from +3.1 to +3.9 ps. Sign-off's equivalence passes both. A bank ECO margin
of 150 ps on the patch paths (in place of 125 ps) gave the 1.0 GHz revision B
+11.7 ps but raised the bank's workload power to 66.502 mW, past release
1.2's 66.50 mW, and the ECO reached no more than 120 ps on those paths, so the
margin stays at 125 ps.

Merge heads and egress SRAMs
----------------------------

The merge compare and the record paths do not come near the period at 909
ps: after the ECO the worst merge path has +76.9 ps and the worst path from
the bank pins +69.6 ps (step 3), and the recovery then spends both down to
its margin. The merge heads therefore stay where the placer puts them.

The egress SRAMs' read paths have about 500 ps to spare at 909 ps (trial),
so their clock lead serves the hold of their writes. The tap search now
widens from 100 um to 200 and 300 um until a tree net comes within 2 ps of
the 10 ps lead on estimated wires. On the routed layouts the top's flops
arrive later than that estimate, so the SRAMs lead by more than 10 ps (18.5
to 25.0 ps at the slow corner on the working build of abd9957, where release
1.2 had two of them 2.4 to 4.8 ps late).

Sign-off of commit d5f54f0
--------------------------

``make signoff`` and ``make signoff-1100`` ran from clean checkouts of commit
d5f54f0 (``PNR_THREADS=4``, ``SIGNOFF_CORES=7``, ``--record``, side by side).
Excerpts are in ``runs/signoff/`` and the figures in ``runs/signoff.csv``.

==================  ===========  ===========  =================  ==================
level               sign-off     setup (SS)   hold (FF)          flow's recovery WNS
==================  ===========  ===========  =================  ==================
bank, 1.0 GHz       PASS         +33.1 ps     +10.8 ps           +31.8 ps
cluster, 1.0 GHz    PASS         +30.1 ps     +6.0 ps            +30.2 ps
bank, 1.1 GHz       PASS         +31.6 ps     +3.9 ps            +31.4 ps
cluster, 1.1 GHz    PASS         +31.0 ps     +10.8 ps           +30.7 ps
==================  ===========  ===========  =================  ==================

At 1.1 GHz every own check passed. At 1.0 GHz two failed. Flat timing found
the core reset reaching bank 3's synchronizer 27.3 ps late: the cluster's
timing ends the path at the bank's pin, the synchronizer sits 130 ps behind
it, and the placer had strung 40 buffers along the 500 um wire. The clock
check found 112.9 ps of skew: no tap within 300 um brought egress SRAM 0
within 33 ps of its target, and routed it read 38.9 ps after the top's mean.

Revision B's banks passed sign-off at both grades: +4.5 ps setup at 1.0 GHz
(the patch paths, kept at 125 ps in revision A) and +15.9 ps at 1.1 GHz, with
sign-off's equivalence proving both. The 1.1 GHz revision B cluster failed
one item, the minimum period of the revision B bank's view (912.4 ps against
909 ps). The views are written from the flow's timing, and the flow read the
revision B bank's path into ``u_merge.b4_data[67]`` at -3.4 ps, where the
bank's own sign-off read +15.9 ps on the same layout, from the same SPEF
(the two files are equal). The gap lies in one cell: the spare NOR2x1 that
gates first_load drives four loads with 179 ps of slew, and the OA33x2 behind
it takes 67.7 ps in the flow's timer and 49.5 ps in sign-off's. Revision A's
levels, with no such slews, differ by 0.1 to 1.3 ps. The own flat-timing
check of revision B, which uses the flow's timer, fails on the same path by
the same 3.4 ps (four endpoints); the other own checks pass on the 1.1 GHz
revision B layouts, and both levels XOR clean through V0 at both grades. A
mapping that keeps the gated first_load's spare under two or three loads, or
takes the stronger AOI22 form, is the next step.

Step 8. The flow's own constraint mode bounds ``rst_core_n`` to the bank pins
at the period less 200 ps, and an SRAM whose taps all miss tries one to three
delay buffers behind an earlier tap (commit 6afbd6b). On the 1.0 GHz working
build flat timing then passes (+30.2 ps setup, +10.6 ps hold), the SRAMs lead
by 13.5 to 24.7 ps and the skew is 100.0 ps, but two top and eight bank tree
pins read over the 62 ps clock slew limit at the slow corner (65.4 ps at bank
0's first tree buffer). Neither grade has been signed off with this commit.

Step 9. Revision B's bank mapping (commit ec12c2e). Where the bank's netlist
has no below compare of its own (the 1.1 GHz bank), a gated copy of
first_load now drives at most two pins. On the 1.1 GHz revision A bank of
d5f54f0 the mapped and routed revision B bank then read +14.0 ps in the flow
(-3.4 ps before), with 64 spare gates in place of 56; the 2,048-pattern
simulation matched revision B at all 20,508 endpoints. A limit of four pins on
every gated copy instead read -20.0 ps: the stale marker's inverter then drove
23 gates at 276 ps of slew. The 1.0 GHz bank takes the other branch and maps as
before (+4.1 ps in the flow on the working build of step 10).

Step 10. Clock slew and the core reset bound (commit 131e80c), judged on the
working builds of both grades with ``make pnr-clock-check check-timing-func``
(own clock check at SS, TT and FF in both modes, and flat timing):

==============================================  ========================================  ========================================
try                                             1.0 GHz                                   1.1 GHz
==============================================  ========================================  ========================================
6afbd6b as it stands (step 8)                   skew 100.0 ps, two top and eight bank     not run
                                                tree pins over 62 ps
and the ECO reroutes tree nets over the aim     all pass (skew 92.2 ps)                   skew 104.2 ps; the rerouted
with a rule of double width and spacing                                                   clknet_6_1_0 went from 60.3 to 63.7 ps
reset bound after the tree; the ECO sizes       skew 110.7 ps, two top pins up to         two top pins up to 62.9 ps
drivers up in place of the reroute              63.0 ps
and the tree stage spaces nets over 90%         skew 101.1 ps, clkbuf_11_7_0 at 71.1 ps   all pass (skew 80.1 ps)
(estimated)
and the ECO moves a far tree buffer             skew 101.7 ps, no pin over 62 ps          all pass (skew 80.1 ps)
halfway (commit 131e80c)
and bank 2's lag 5 ps in place of 10 ps         skew 102.4 ps, a trunk pin at 65.5 ps     not run (its pins sit at the
                                                                                          shortest chain)
and a trunk rule of double spacing alone        all pass (skew 92.4 ps)                   a routed clock net at 136.7 ps; the
                                                                                          ECO's moves then cost setup (flat
                                                                                          -60.7 ps)
and bank 0's lag 0 in place of -15 ps           a routed clock net at 140.7 ps; flat      not run
                                                -141.0 ps
==============================================  ========================================  ========================================

The router keeps the least width for a rule of double width on this kit and
then drops the rule's spacing too (DRT-9973), so the first try was a reroute
and nothing more: it mended the bank's pin at 1.0 GHz by a new path and made
the 1.1 GHz cluster's pin worse. Read at placement, the reset bound of
6afbd6b moved the 1.1 GHz cluster's registers enough that the tree builder's
tree came out 79 ps longer (registers' insertion 532.7 ps at the tree stage,
against 453.5 ps), so the bound is now read once the tree is built, where the
post-tree repair and the ECO still close the reset path (flat +31.6 ps at 1.0
GHz). Sizing the driver up does little for a long wire: the bank's
``clknet_3_2_0_clk_core`` went from 65.4 to 60.9 ps with a BUFx24, which also
costs power. Routing such a net at twice the spacing from the start brought it
under the aim, and the bank's power read 66.488 mW (``signoff run --only
power`` on the working 1.0 GHz bank; goal 66.50 mW). The top's
``clknet_leaf_18_clk_core`` reached ``clkbuf_11_7_0_clk_core`` 104 um from
its driver at 73.2 ps; moving that buffer 58 um towards the driver brought
every tree pin under 62 ps.

The last two tries show a weakness of the ECO's move: where routing has left a
tree net far over the limit, moving buffers with large subtrees shifts their
arrivals by tens of ps and costs setup. It took only the one buffer in the
committed flow at either grade, but it is not guarded. The 1.0 GHz cluster's
skew stays 1.7 ps over 100 ps on the working build: bank 0's SRAMs lead its
flops by design, bank 2's flops land 10 ps after its heads, and the bank pins
part by 26.7 ps. The lags move the pins only in steps of the delay chains
ahead of them: bank 0 already takes the shortest chain (one BUFx4f, 331.3 ps
estimated against a target of 328.1 ps), and lags of -10 and 5 ps gave the
same chains as the try with bank 2 at 5 ps. The chains' estimates also part
less than the routed pins do: 331.3 to 351.9 ps (20.6 ps apart) at the tree
stage, 310.0 to 336.7 ps (26.7 ps apart) routed. Read at the cluster's level on
the routed layout of ``make signoff`` at 7f33e1c (its SPEF, slow corner), the
pins arrive 20.7, 17.4, 14.5 and 17.0 ps before their estimates (banks 0 to 3:
310.6, 323.8, 337.4 and 321.6 ps), so the chains' choice on estimated wires
leaves up to 6 ps of the spread; choosing them again on extracted wires is the
next step.

Step 11. The trunk and the ECO's tree edits (commits 11d12e6 and 5bca11f),
judged on the 1.0 GHz working build with ``make -k pnr-clock-check
check-timing-func`` and ``signoff run --only power``. The lags could not close
the skew: the chains' estimates do not carry into the routed pins (bank 0 on
a BUFx8 at -5 ps came out 24.6 ps before its estimate, and bank 2 later), and
the tries below show why the tree was the place to start.

==============================================  ==================================================================
try                                             1.0 GHz working build
==============================================  ==================================================================
7f33e1c as it stands                            skew 101.7 ps, bank pins 310.0 to 336.7 ps, 298.43 mW
bank 0's lag -5 ps in place of -15 ps           skew 106.3 ps, bank pins 310.8 to 341.9 ps
bank 0's lag 0 (step 10, read again)            the ECO moved ``clkbuf_4_1_0_clk_core`` 49 um, read its net at
                                                140.7 ps on the wires of its old place and moved four more tree
                                                buffers; the recovery ended at -146.4 ps
the tree built again without the data paths     skew 84.8 ps, bank pins 9.6 ps apart; the ECO's moves left a clock
(bank pins by 264.8 ps on estimated wires)      gate at 70.7 ps, four top tree pins over 62 ps
and the ECO sizes tree drivers first            two BUFx12f to BUFx24, one on the trunk: skew 98.4 ps, bank pins
                                                24.1 ps apart, six top tree pins over 62 ps (62.7 ps)
and moves first, each judged at the aim on      skew 86.6 ps; ``clkbuf_leaf_8_clk_core`` moved 49.9 um with its
estimated wires                                 net at 55.3 ps estimated, a clock gate at 65.3 ps routed
and moves judged at 80% of the limit            skew 86.9 ps, bank pins 258.9 to 270.6 ps, insertion 478.4 ps, no
(commit 5bca11f)                                tree pin over 62 ps at any corner, flat +31.6/+10.6 ps, 298.2 mW
==============================================  ==================================================================

Why the 1.0 GHz tree was late: the tree builder balances its tree against the
data paths, and at 1.0 GHz it took BUFx24 on the upper levels, which at the
trunk's loads of about 18 fF take 33 ps a level against 25 ps for the
BUFx12f of the 1.1 GHz tree. The whole tree came out about 75 ps later (the
registers' mean at the tree stage 491.7 ps against 414.5 ps at 1.1 GHz, and
68 to 94 ps later in every 50 um of the strip), and the deeper heads fell
further behind the bank pins, so the pin chains waited for them. Run alone on
the placed clusters of 7f33e1c, the tree built without the data paths reached
the 1.0 GHz bank pins by 248.8 ps against 320.1 ps, and the 1.1 GHz ones by
304.8 ps against 248.1 ps (tools notes, *Clock tree without the data paths*).
The flow keeps the first tree unless it reaches a bank pin after the trunk's
300 ps share, and then the one that reaches them earlier. With this change
alone the 1.1 GHz tree stage's database was the same as at 7f33e1c byte for
byte, and with both changes the 1.0 GHz bank's final DEF.

The ECO's tree edits. Its loop read each clock net as it came to it, so a net
whose driver had just moved was read on the wires of the driver's old place:
the 140.7 ps net of step 10 was the ECO's own reading, not routing's, and it
moved that net's loads in turn. The 136.7 ps net of the 1.1 GHz try with the
trunk rule of double spacing was not read again. The ECO now reads the nets
once before any edit, judges each move on estimated wires against 80% of the
limit, the aim of a spare flop's long leaf wire (55.3 ps estimated became
65.3 ps routed at the aim of 95%), re-reads the extraction after the moves,
and sizes a driver up only where no move stands, since a larger driver
shifts its whole subtree. On the working build it moved
``clkbuf_5_2__f_clk_core`` 53.0 um and six leaf buffers of one gated branch 5
to 12 um, kept ``clkbuf_leaf_8_clk_core`` and ``clkbuf_leaf_9_clk_core`` in
place (55.3 and 62.1 ps estimated) and sized ``clkbuf_9_1__f_clk_core`` from
BUFx12f to BUFx24 (61.4 to 57.9 ps). The banks' flops now land 6.7 ps ahead of
their heads (bank 0) to 4.0 ps after them (bank 2) at the slow corner: the
lags of -15 and 10 ps are no longer reached, since bank 0 takes its shortest
chain.

Sign-off of commit 7f33e1c
--------------------------

``make signoff`` and ``make signoff-1100`` ran from clean checkouts of commit
7f33e1c (``PNR_THREADS=4``, ``SIGNOFF_CORES=7``, ``--record``, side by side).
Excerpts are in ``runs/signoff/7f33e1c/`` and the figures in
``runs/signoff.csv``.

==================  ==========================  ===========  ==========  ===============
level               sign-off                    setup (SS)   hold (FF)   power
==================  ==========================  ===========  ==========  ===============
bank, 1.0 GHz       PASS                        +32.2 ps     +11.4 ps    66.488 mW
cluster, 1.0 GHz    FAIL: power goal            +33.2 ps     +10.6 ps    298.43 mW
bank B, 1.0 GHz     PASS                        +4.6 ps      +11.4 ps    66.484 mW
cluster B, 1.0 GHz  PASS                        +31.7 ps     +10.6 ps    298.43 mW
bank, 1.1 GHz       PASS                        +32.3 ps     +5.8 ps     72.950 mW
cluster, 1.1 GHz    PASS                        +32.4 ps     +10.7 ps    327.08 mW
bank B, 1.1 GHz     PASS                        +28.8 ps     +5.6 ps     72.947 mW
cluster B, 1.1 GHz  PASS                        +27.0 ps     +10.7 ps    327.10 mW
==================  ==========================  ===========  ==========  ===============

At 1.1 GHz every own check passed on both revisions' layouts, and the four
configurations then passed ``signoff run --release`` on the same build (-j 3
each, side by side; the record check 19 of 19 against ``runs/signoff.csv``;
``runs/signoff/7f33e1c/release_1100.txt``). Flat timing read
+30.5 ps setup and +5.2 ps hold at FF in func mode; the clock check read 452.2
ps of insertion and 80.1 ps of skew at the slow corner, and no tree pin over 62
ps at any corner. The 1.0 GHz cluster failed one sign-off goal, its power at
the workload (298.43 mW against release 1.2's 298.4 mW). Against the run of
d5f54f0 (298.30 mW) the top's clock tree draws 0.128 mW more, 0.146 mW of it
in its upper buffers, whose tree is not the one of d5f54f0 (the cause is not
traced), and 0.017 mW in the egress SRAMs' delay buffers of step 8; its flops
draw 0.059 mW more and the four banks 0.036 mW less. Its clock check failed on
skew as on the working build (101.7 ps; revision B 102.0 ps), and every other
own check passed, flat timing at +31.6 ps and +10.6 ps.

Revision B's patch paths, from the mapping reports (revision A extracted,
revision B with its new wires estimated, worst setup in ps):

===============  =============  =============  =============  =============
group            bank A, 1.0    bank B, 1.0    bank A, 1.1    bank B, 1.1
===============  =============  =============  =============  =============
count            +135.2         +61.2          +113.8         +87.9
min              +120.3         +62.4          +102.0         +33.3
max              +125.1         +123.9         +108.9         -12.7
sum              +116.7         +27.6          +110.9         +35.6
first            +241.9         +111.4         +159.1         +66.8
===============  =============  =============  =============  =============

After routing, the flow read the revision B banks at +4.1 ps (1.0 GHz) and
+20.1 ps (1.1 GHz), and sign-off at +4.6 and +28.8 ps. The patches took 59 and
114 spares at 1.0 GHz (bank, cluster) and 64 and 115 at 1.1 GHz.

The 1.1 GHz egress SRAMs lead the top's flops by -0.2 to 7.5 ps at the slow
corner, short of the planned 10 ps; SRAM 0 runs with the flops. The bank's
LEF and both levels' pin lists equal release 1.2's byte for byte at both
grades; the cluster's LEF gives its 229 east-edge pins 70 nm of depth where
release 1.2's had 69 nm (the same centres, layers and order), as at d5f54f0.

Sign-off of commit 9290a4a
--------------------------

``make signoff`` and ``make signoff-1100`` ran from clean checkouts of commit
9290a4a (``PNR_THREADS=4``, ``SIGNOFF_CORES=7``, ``--record``, side by side).
Excerpts are in ``runs/signoff/9290a4a/`` and the figures in
``runs/signoff.csv``. Two things happened beside them. In the 1.1 GHz run the
kernel's out-of-memory killer stopped the revision B cluster's sign-off step
five minutes in, while six sign-off runs shared the machine (the step's
``frozen`` check had passed); every other step of that run passed, and the
step was run again alone on the same build by ``make GRADE=1100
signoff-cluster-revb SIGNOFF_ARGS=--record SIGNOFF_CORES=7``
(``agg_cluster_1100_revb.txt``). In the 1.0 GHz build, a ``make
layout-images`` with another thread count changed the layout stages' stamps,
since the thread count is one of their settings, and it and then the run's
revision B checks ran the layout stages again in the same build between
01:09 and 01:24; the stages gave the same databases, DEFs, netlists and
Liberty views byte for byte (the GDS files were not rewritten), but for about
13 minutes the cluster's final DEF and netlist were the ECO stage's. The
release run of ``agg_cluster`` that was running then was run again once the
build had settled (below).

==================  ============  ===========  ==========  ===============
level               sign-off      setup (SS)   hold (FF)   power
==================  ============  ===========  ==========  ===============
bank, 1.0 GHz       PASS          +32.2 ps     +11.4 ps    66.488 mW
cluster, 1.0 GHz    PASS          +33.6 ps     +10.6 ps    298.20 mW
bank B, 1.0 GHz     PASS          +4.6 ps      +11.4 ps    66.484 mW
cluster B, 1.0 GHz  PASS          +32.3 ps     +10.6 ps    298.21 mW
bank, 1.1 GHz       PASS          +32.3 ps     +5.8 ps     72.950 mW
cluster, 1.1 GHz    PASS          +32.4 ps     +10.7 ps    327.08 mW
bank B, 1.1 GHz     PASS          +28.8 ps     +5.6 ps     72.947 mW
cluster B, 1.1 GHz  PASS          +27.0 ps     +10.7 ps    327.10 mW
==================  ============  ===========  ==========  ===============

Every own check passed on both revisions' layouts of both grades. At 1.0 GHz
the clock check read 478.4 ps of insertion and 86.9 ps of skew at the slow
corner (revision B 478.5 and 87.0 ps), 381.3 and 68.9 ps at typical and 332.2
and 64.0 ps at fast, with no tree pin over 62 ps at any corner; flat timing
read +31.6 ps setup and +10.6 ps hold in func mode (revision B +4.1 and +10.6
ps); the cluster took 646 hold buffers (521 at 7f33e1c), its SLVT share is
3.5% and its static drop 0.88%. The 1.0 GHz banks' flops land from 6.7 ps
ahead of their heads (bank 0) to 4.0 ps after them (bank 2), and the egress
SRAMs 14.1 to 23.3 ps ahead of the top's mean. The 1.1 GHz run gave the final
DEFs of 7f33e1c again, byte for byte, at both levels and in both revisions,
and the same sign-off figures. The banks did not change at either grade, so
revision B's patch paths read as in the table of the sign-off of 7f33e1c; the
patches took 59 and 115 spares at 1.0 GHz and 64 and 115 at 1.1 GHz.

Release runs (``signoff run --release``, -j 3, on the two builds): all eight
configurations passed, each with its record check 19 of 19
(``runs/signoff/9290a4a/release.txt``). A first release run of
``agg_cluster`` passed too, but it ran while the layout stages ran again in its
build, so it was made again on the settled build (-j 5), and passed. ``signoff
lock`` passes. This is release 1.3.
