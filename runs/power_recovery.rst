Power and area recovery
=======================

Release 1.1 met every target, but its top carried 3,083 hold buffers and its
bank 1,206, and repair at global route had taken the top's SLVT share from
6.7% to 17.8%. Release 1.2 takes that overhead out of the clock tree, the scan
chains and a recovery stage instead of leaving it as repair. The RTL and the
bank's pins and outline do not change.

The figures before are release 1.1's: the layouts and sign-off outputs of its
``make signoff`` (clean checkout of 72a6b69), read by the new power report
(``make power-report``). The figures after are from one ``make signoff`` of a
clean checkout of commit 33952bc (``PNR_THREADS=4``, ``SIGNOFF_CORES=14``,
``--record``). Its layouts equal those of the working build that the
intermediate figures below come from, DEF, netlist and SPEF line for line.

Before and after
----------------

Power at the workload, typical corner, in mW (``make power-report``, from
sign-off's instance table; the SRAMs include sign-off's per-SRAM estimate).
Logic power is the level's power without its SRAMs, and at the cluster
without its banks.

==============================  ==================  ==================  ==================  ==================
group                           bank, 1.1           bank, 1.2           top, 1.1            top, 1.2
==============================  ==================  ==================  ==================  ==================
clock network                   2.040 (227 cells)   1.950 (238)         2.155 (454)         1.919 (482)
sequential                      3.959 (4,705)       3.952 (4,705)       2.663 (5,221)       2.584 (5,174)
combinational                   1.619 (11,181)      1.613 (11,509)      2.754 (12,193)      2.516 (12,500)
hold buffers                    0.030 (1,206)       0.028 (294)         0.099 (3,083)       0.079 (841)
SRAMs                           58.907              58.906              25.269              25.269
banks                                                                   266.220             265.796
total (sign-off ``power_mw``)   66.555              66.449              299.161             298.162
logic power                     7.648               7.543 (-1.4%)       7.672               7.097 (-7.5%)
==============================  ==================  ==================  ==================  ==================

Leakage of the standard cells by threshold voltage, in uW at typical, with
the cell counts:

=========  ================  ================  ================  ================
Vt         bank, 1.1         bank, 1.2         top, 1.1          top, 1.2
=========  ================  ================  ================  ================
RVT        2 (15,681)        2 (15,307)        2 (16,041)        2 (16,840)
LVT        1 (853)           1 (780)           1 (1,191)         2 (1,258)
SLVT       16 (785)          13 (659)          68 (3,719)        25 (899)
=========  ================  ================  ================  ================

At the typical corner the logic's leakage is a few tens of uW, so the SLVT
swaps move the slow corner's leakage (about seven times typical) more than
the workload figure. The workload figure moves with the clock tree and the
hold buffers.

Hold buffers by the cause of their chain (``make power-report``):

===========================  ============  ============  ============  ============
cause                        bank, 1.1     bank, 1.2     top, 1.1      top, 1.2
===========================  ============  ============  ============  ============
scan shift                   943           74            1,471         143
bank outputs into the top                                1,052         88
input ports                  194           147           450           540
other                        69            73            110           70
total                        1,206         294           3,083         841
===========================  ============  ============  ============  ============

The top's input-port buffers grew: the recovery stage repairs hold again with
the ECO's margins, 10 ps more on the ports' paths, after its swaps.

Cells, SLVT share and clock tree (``make power-report``; tree power at the
workload):

====================================  ==================  ==================  ==================  ==================
figure                                bank, 1.1           bank, 1.2           top, 1.1            top, 1.2
====================================  ==================  ==================  ==================  ==================
standard cells (no taps or fill)      17,319              16,746              20,951              18,997
cell area                             2,882.3 um2         2,838.0 um2         3,337.3 um2         3,135.9 um2
SLVT share of cells                   4.5%                3.9%                17.8%               4.7%
clock tree buffers                    209, 42.5 um2,      220, 38.3 um2,      422, 95.9 um2,      450, 78.1 um2,
                                      2.023 mW            1.935 mW            2.118 mW            1.892 mW
clock gates                           18, 0.018 mW        18, 0.015 mW        32, 0.037 mW        32, 0.027 mW
====================================  ==================  ==================  ==================  ==================

The power report fails on a missing input or section: ``make check-power-bad``
removes the leakage column of the bank's instance table, and then the row of
one hold buffer, and the report stops on each (``power agg_bank: FAIL,
build/checks/power/bad/mutate.tsv has no column leakage_w`` and ``1 instances
in the layout but not in the power table, first hold2418``, on release 1.1's
tables).

Steps
-----

Each step was judged on the integrated flow in the working build
(``make PNR_THREADS=4 pnr-bank-recover pnr-bank-views pnr-cluster-recover``);
the figures are the stage reports' unless another source is named.

**Scan chains in leaf order.** The stitch predicts each flip-flop's clock leaf
from its gate net (plan, *Scan*). On the trees of release 1.1 the top's hold
buffers fell from 3,083 to 1,469 and the bank's from 1,206 to 276 (run record
*Scan chains in leaf order*).

**Clock slew limit.** Both SDCs limit clock paths to 62 ps, derived from the
slow-to-typical slew ratio of release 1.1's tree (plan, *Clocks*). The tree's
edits after the tree builder keep the nets that they touch under 95% of it,
and the clock check judges every tree pin at every corner and mode. The 56
bank sinks at up to 68.2 ps at SS and the bank buffer net at 65.7 ps at TT of
release 1.1 are gone: the worst bank pin reads 61.2 ps at SS and 57.6 ps at
TT.

**Bank clock pins against the merge heads.** Each bank pin takes a chain of
buffers aimed at its heads' mean arrival. With the banks landing on their
heads, the cluster still took 1,559 hold buffers, 344 of them behind bank 2,
whose record pins stand over its heads. Bank 2 now aims 10 ps after its heads
and bank 0, whose records cross about 290 um of strip, 15 ps ahead (sign-off
had read bank 0's records at +21.9 ps).

**Hold repair without padding.** The tree and global-route stages repaired
hold with a positive margin, and the repair then pads every endpoint that
meets hold narrowly. At the cluster's global route 22 endpoints under 5 ps
took 1,063 buffers::

    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1063 hold buffers.

Both stages now add their margin to the hold uncertainty and aim just below
zero, as the ECO stage already did. The integrated layout went from 1,559 to
461 hold buffers in the top and from 381 to 184 in the bank, with flat hold
at +10.9 ps.

**Smaller tree buffers.** BUFx4f and BUFx6f joined the tree builder's list at
both levels. The bank's leaves became 149 BUFx6f and 35 BUFx4f in place of
145 BUFx8, and the bank's power at the workload fell from 66.545 to 66.473 mW
(``signoff run --only power``). In the final run the tree at typical, both
levels flat, draws 12.630 mW over 1,434 cells, against 13.214 mW over 1,362
in release 1.1 (clock check, the clocks' own activity).

**Recovery stage.** A new stage after the ECO swaps SLVT cells to LVT or RVT
and downsizes, one cell at a time, where the cell's paths keep the level's
setup margin (30 ps) and hold holds (plan, *Recovery*). In the final run it
took the cluster's SLVT share from 12.8% to 4.8% of its cells (1,015 SLVT to
RVT, 380 SLVT to LVT, 1,007 LVT to RVT, 1,617 cells resized) and the bank's
from 4.1% to 4.0%, where 9,325 of its cells (the merge's fan-in among them)
are kept for revision B and for the ports (stage reports). Its hold repair
then added 301 buffers at the cluster and 64 at the bank, and its slew repair
2 at the cluster and 23 at the bank.

**Spare sets.** With the hold buffers gone, the top's 58 sets came to 3.57% of
its cell area, over the 3.5% of the spare check. The top's sets now hold one
flip-flop each (3.3%).

Revision B and the sign-off gap
-------------------------------

Revision B can resize nothing, so every path that its patch lengthens must
keep the slack in revision A. On the first recovered layouts revision B missed
setup at both levels:

===========================================  ===================  ================================
path (revision B)                            before the fix       fix
===========================================  ===================  ================================
bank, forwarding paths into ``b4_data``      -2.2 ps (flow)       the ECO repairs them to 125 ps
                                                                  and the recovery keeps them
top, late counter (``late_step[0]`` load)    -4.8 ps (flow)       the ECO repairs it to 65 ps
top, SRAM read enables (prefetch valid)      met by 11.8 ps at    one inverter beside the register
                                             sign-off, under 30   takes the flag's load
top, stale bit to SRAM 3                     -7.1 ps (flow)       three beat sets, and the first
                                                                  repeater is the set's INVx2
top, cleared bits to ``m_axis_tdata``        -8.0 ps (flow)       six output sets (one flop a set
                                                                  left the flag's clones far away)
top, scan_out[19] in the mapping's check     mapping stopped      no spare flop that ends a chain
                                                                  is taken
top, spare_22_0 to spare_25_0 (scan links    -106 ps (sign-off)   no spare flop with a scan link
joined around a taken flop)                                       over 40 um is taken
===========================================  ===================  ================================

The ECO's extra margin is uncertainty on the named registers' clock pins for
its setup repair (``flow(eco_patch_paths)``).

Sign-off then read the recovered cluster at -6.4 ps, on a repair chain from
``u_steer.g_command[3].sample_value[19]`` to bank 3's repeater that the
recovery had taken from +279.8 to +31.9 ps. Sign-off's extraction gave that
path's nets 5 to 9% more load than the flow's, and its data delay came out 41
ps longer. The recovery now judges with its late derates 5% above the
constraints', so a path keeps that share of its delay beyond the margin, and
the cluster's ECO repairs setup the same way. A recovered cell must also keep
the margin at its own pins: judged by the level's worst slack alone, a
cluster whose ECO had ended at +29.5 ps let recovered paths fall to +16.5 ps.

=====================================  ========  ========  ===========  ===========
sign-off setup (``--only slack``)      bank      cluster   bank rev B   cluster rev B
=====================================  ========  ========  ===========  ===========
recovery to the margin                 not run   -6.4      +35.9        -6.3
recovery with 5% derate                +86.4     +67.7     +38.0        +67.1
with bank 2 at +10 ps, cell margin     +85.9     +20.9     +33.1        +15.4
with the cluster ECO at 5% derate      +85.9     +33.3     +33.1        +32.5
=====================================  ========  ========  ===========  ===========

Sign-off
--------

``make signoff`` of commit 33952bc passed every step in 94 minutes:

====================  ============  ==========  =========  =========================================
configuration         verdict       setup, SS   hold, FF   other
====================  ============  ==========  =========  =========================================
``agg_bank``          SIGNOFF PASS  +88.7 ps    +11.2 ps   power 66.449 mW (goal 66.50), drop 0.35%
``agg_cluster``       SIGNOFF PASS  +35.1 ps    +11.1 ps   power 298.162 mW (goal 298.4), drop 0.94%
``agg_bank_revb``     SIGNOFF PASS  +43.7 ps    +11.2 ps   0 cells added, removed, moved or resized
``agg_cluster_revb``  SIGNOFF PASS  +38.0 ps    +11.2 ps   0 cells added, removed, moved or resized
====================  ============  ==========  =========  =========================================

Every own check passed on both revisions (``runs/signoff/own_checks.txt``):
flat timing of revision A at +53.4 ps setup and +11.1 ps hold, the clock
check at three corners in both modes, hold buffers 294 and 841 against 800
and 1,500, SLVT 3.9% and 4.7%, spare area 3.37% and 3.40%. Two faulty cases
missed after that run and were mended (``runs/signoff/faulty_cases.txt``).

Failed tries
------------

* Merge heads placed between their record pins and the compare (two
  attempts, plan, *Floorplan*). Synthesis merges each head's read mux, the pair
  pre-muxes and the final mux into one tree per beat bit that reads all eight
  entries, so every head sends both entries on. With the entries moved, global
  routing failed (1,354 wires over 1,242 tracks west of bank 2); with the
  heads and their readers in placement regions, legalization failed on 692
  cells. The rule stays off.
* All banks 20 ps after their heads: bank 0's records missed the ECO's
  margin by 7 ps (cluster ECO +22.6 ps).
* One spare flip-flop a set in the bank, for its 0.8 uW a flop: revision B's
  sum path missed setup by 231.8 ps.
* Recovery without the merge's fan-in kept (only the ``b4_data`` registers'
  own fan-in): revision B's bank missed setup by 244.8 ps.
* ``make signoff`` of commit a1f5bd8 failed the electrical checks of both
  levels and the bank's clocks check. Recovery had downsized drivers of wide
  nets (an INVx8 with 47 loads to INVx1, 487 ps of slew at sign-off against
  320 ps), and the bank's spare flop ``spare_39_0``, 100 um from its leaf
  driver, read 68.0 ps at typical where the flow's extraction gave 56.1 ps.
  The recovery now repairs slew and load with 10% in hand, and a spare flop
  joins a leaf only under 80% of the clock slew limit. The run was stopped.
* ``make check-scan-cluster`` stopped chain 19 after 1,133 flops: the shift
  path to ``spare_25_0`` crosses 240 um through nine buffers, one more than
  the check's trace followed. The bound is now 32.

Open
----

* The bank's logic power fell 1.4% (7.648 to 7.543 mW), short of the 3% target
  (``signoff/pending``). Its flip-flops draw 3.952 mW and its clock network
  1.950 mW of the 7.543 mW (table above); the smaller tree buffers gave 0.9%
  and the recovery about 0.1%.
* The merge heads stay where the placer puts them.
* The egress SRAM leaves all hang from one tap. In the clock check of this
  run (slow corner, revision A) SRAMs 0 and 1 run 20.5 to 22.3 ps ahead of
  the top's mean arrival and SRAMs 2 and 3 2.4 to 4.8 ps after it, against a
  planned 10 ps ahead (``runs/signoff/own_checks.txt``).
