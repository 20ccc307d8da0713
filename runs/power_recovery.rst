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
clean checkout of commit @COMMIT@ (``PNR_THREADS=4``, ``SIGNOFF_CORES=14``,
``--record``). Its layouts equal those of the working build that the
intermediate figures below come from, DEF, netlist and SPEF line for line.

Before and after
----------------

Power at the workload, typical corner, in mW (``make power-report``, from
sign-off's instance table; the SRAMs include sign-off's per-SRAM estimate).
Logic power is the level's power without its SRAMs, and at the cluster
without its banks.

@POWER_TABLE@

Hold buffers by the cause of their chain (``make power-report``):

@HOLD_TABLE@

@CELLS_TABLE@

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
(``signoff run --only power``). The tree at typical, both levels flat, draws
12.698 mW over 1,423 cells, against 13.214 mW over 1,362 in release 1.1
(clock check).

**Recovery stage.** A new stage after the ECO swaps SLVT cells to LVT or RVT
and downsizes, one cell at a time, where the cell's paths keep the level's
setup margin (30 ps) and hold holds (plan, *Recovery*). At the cluster it took
the SLVT share from 11.1% to 4.3% and at the bank from 4.0% to 3.7%.

**Spare sets.** With the hold buffers gone, the top's 58 sets came to 3.57% of
its cell area, over the 3.5% of the spare check. The top's sets now hold one
flip-flop each (3.3%).

Revision B and the sign-off gap
-------------------------------

Revision B can resize nothing, so every path that its patch lengthens must
keep the slack in revision A. On the first recovered layouts revision B missed
setup at both levels:

===========================================  ===================  ================================
path (revision B)                            missed by            fix
===========================================  ===================  ================================
bank, forwarding paths into ``b4_data``      2.2 ps (flow)        the ECO repairs them to 125 ps
                                                                  and the recovery keeps them
top, late counter (``late_step[0]`` load)    4.8 ps (flow)        the ECO repairs it to 65 ps
top, SRAM read enables (prefetch valid load) +11.8 ps sign-off    one inverter beside the register
                                                                  takes the flag's load
top, stale bit to SRAM 3                     7.1 ps (flow)        three beat sets, and the first
                                                                  repeater is the set's INVx2
top, cleared bits to ``m_axis_tdata``        8.0 ps (flow)        six output sets (one flop a set
                                                                  left the flag's clones far away)
top, scan_out[19] in the mapping's check     mapping stopped      no spare flop that ends a chain
                                                                  is taken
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

@SIGNOFF@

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
* ``make check-scan-cluster`` stopped chain 19 after 1,133 flops: the shift
  path to ``spare_25_0`` crosses 240 um through nine buffers, one more than
  the check's trace followed. The bound is now 32.

Open
----

* The bank's logic power fell @BANK_LOGIC@, short of the 3% target
  (``signoff/pending``). Its flip-flops draw 3.75 mW and its tree 1.96 mW of
  the 7.56 mW; the smaller tree buffers gave 0.9% and the recovery about 0.1%.
* The merge heads stay where the placer puts them.
* The egress SRAM leaves all hang from one tap, and SRAMs 0 and 1 run 13 to
  14 ps after the top's mean arrival at the slow corner against a planned
  10 ps ahead.
