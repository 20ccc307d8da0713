Clock trees of the bank and the cluster
=======================================

These runs took ``clk_core`` from 618 ps of insertion in the flat cluster to
449 ps, inside the 595 ps cap, and looked for the cause of the cluster's hold
buffers. Every run went from the same synthesized netlists through
``make pnr-bank-route pnr-bank-views pnr-cluster-route`` with
``BANK_VIEW_SOURCE=route``, and timing is from ``pnr-bank-timing`` and
``pnr-cluster-timing-all`` (func mode, slow corner for setup, fast for hold).
Spare cells changed between the first and the later runs (a set on a 24 um
grid with two flip-flops), which adds 20 flip-flops a bank and moves the
placement, and the last runs also carry the new supply grids of both levels.

Measuring the tree
------------------

The stage reports see one level at a time, and the cluster's only sees the
bank as a timing view. ``make pnr-clock-check`` reads both routed netlists
with the bank as a module, the top's extraction and each bank's extraction
under its instance, and takes the arrival of ``clk_core`` at every register
and SRAM clock pin (clock gates are not sinks), with the derates of the
constraints. It fails when the latest arrival is over 595 ps or the spread
over 100 ps, at either corner. It also reports the arrival at the four bank
clock pins, the end of the trunk, which are not sinks. ``make check-clock-bad`` gives it a 400 ps
limit and expects it to fail. On the tree of the bring-up runs it failed at
the slow corner::

    group       sinks   earliest       mean     latest     spread
    bank_flop   18668      534.0      561.1      590.1       56.1
    bank_sram      40      538.2      571.2      587.9       49.7
    top_flop     5082      566.3      594.1      617.8       51.5
    top_sram        4      573.1      577.5      581.2        8.2
    all         23794      534.0      568.2      617.8       83.8
    clk_core slow: insertion 617.8 ps (limit 595), skew 83.8 ps (limit 100)
    clock check: insertion 617.8 ps over 595 ps

The bank clock pins saw the clock at 278 to 298 ps, so the trunk was inside
its 300 ps and the banks and the top's own trees were over their shares.

SLVT tree cells
---------------

The bank's tree has five levels of buffers, and in RVT each took 45 to 65 ps
at the slow corner, so the levels alone used 263 ps of the bank's 230 ps
share::

     1   11.5   18.5   40.0   50.3 ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_R)
     3   27.2   37.1   48.0   98.2 ^ clkbuf_1_0__f_clk_core/Y (BUFx16f_ASAP7_75t_R)
    11   50.1   51.7   61.3  159.6 ^ clkbuf_leaf_0_clk_core/Y (BUFx24_ASAP7_75t_R)
     7   22.6   38.4   67.2  226.7 ^ clkbuf_3_1__f_clk_core/Y (BUFx12f_ASAP7_75t_R)

The flops behind the 18 clock gates came up to 40 ps later still. LVT buffers brought the bank's tree to 243 ps and SLVT to 223 ps (mean
215 ps, spread 13 ps), with the same levels and a few hundred cells, which
keeps SLVT at 2 to 3% of the bank's cells (10% of the cluster's, under the
35% cap). The cluster uses the same cells,
which took the top's registers from 647 to 462 ps at the tree stage and the
bank clock pins to 230 to 245 ps, inside the trunk's 300 ps.

SRAM lead
---------

With balanced SRAM clocks and the faster tree the routed bank met hold by only
5.4 ps, on the write data of a table SRAM whose clock came 22 ps after the
launching flop's. Each SRAM clock pin now gets a buffer of its own, tapped
from the tree net whose arrival lands nearest 30 ps ahead of the mean flop
arrival. Two placements of that buffer failed first. Beside the SRAM, its
wire hung on the upper tree nets and slowed every register of the bank by 50
ps (mean 215 to 266 ps). On nets far up the tree, with the buffer beside the
tree buffer, the long wire behind it came out of routing up to 80 ps faster
than its estimate, and the flat check read 98 ps of spread among the bank
SRAMs and 126 ps of skew in all. Taps are now taken only from tree buffers
within 40 um of the pin, and a pin keeps its leaf where no tap lands nearer to
the target. Seven of the ten pins of a bank find a tap and three keep their
leaf (``g_way[1].u_low``, ``g_way[2].u_high``, ``g_way[3].u_low``).

Trunk rule
----------

The double-width, double-spacing rule was tried twice on the cluster's trunk,
each time with ``create_ndr`` and ``assign_ndr`` after the tree:

* On every net from the clock pin to the four bank pins (ten nets), with the
  routed tree balanced again after detailed routing. The routed tree had 74
  ps of skew, the balancing round made it 103 ps and was undone, and setup
  failed by 38.2 ps from ``u_reg_core.record_step`` into
  ``u_reg_core.u_record_count``.
* On the five nets that all four bank paths share. Setup failed by 28.7 ps
  from ``u_reg_core.close_step`` into ``u_reg_core.u_close_count``.

Neither run settles the rule. The same counter paths failed in runs without
it (by 0.9 ps, and by 88.2 ps in the ingest trial below), and with the rule
on the shared nets the flat check read the same spread among the top's
registers (45.4 ps) as the run without it (45.6 ps). The step flops of the
register block stand at the east end of the strip, 300 um from their
counters, so the two clock paths part at the third level of the tree and the
data crosses the strip. Their setup moves by tens of ps with every change of
the tree. The trunk stays without the rule until that path is placed short.

Hold buffers
------------

At the tree stage of the cluster, with the SLVT tree, 4,637 endpoints were
under the 25 ps hold margin at the fast corner:

=========================================  =========  =================
start to end                               endpoints  slack
=========================================  =========  =================
register to scan input (``SI``)            4,061      0 to 25 ps
``s_axis_tdata`` and ``s_axis_tkeep``      454        -40 to -25 ps
register to scan input (``SI``)            64         below 0
``wm_bucket``                              12         below 0
other ports and registers                  46         mixed
=========================================  =========  =================

The shift paths are the bulk. The scan chains join the ``QN`` of one flop to
the ``SI`` of the next with no gate between, so a shift path between two
flops on one leaf buffer meets hold by about 18 ps (clock to output 34 to 40
ps, less 6 ps of hold and 10 ps of uncertainty). That is under the 25 ps
margin, and every one of them takes a buffer, whatever the tree. The margin
itself is needed: the routed bank lost 10.6 ps of hold from global to
detailed routing, and sign-off read the bank 3.6 ps below the flow. The
record outputs of the banks into the merge, about 160 endpoints with the RVT
tree, no longer show.

The ingest ports miss because ``set_input_delay -min 0`` counts from the mean
register arrival, and the skid registers sat 40 ps after it behind their two
clock gates, with the 5% derates on the whole clock path (the port path shares
none of it). We fed those two gates from taps of their own, aimed 30 ps ahead
of the mean (they landed within 6 ps of it). The routed cluster then missed
setup by 88.2 ps on the register block's counters and needed 5,924 hold
buffers, no fewer than runs without the taps. The count moves by up to 1,000
between runs with small changes to the tree (6,555 and 5,539 with a 40 ps
bound before the new grids, with and without three more SRAM taps in each
bank), so a trial needs more than one run to show a gain. The gates stay in the tree.

Skew bound at the top
---------------------

The committed flow, with the supply grids of both levels that came in
meanwhile, met the clock targets but missed setup in the routed cluster by
18.4 ps on 26 endpoints, from ``u_merge.closing`` into ``u_merge.beat_data``::

                      398.8  398.8   clock network delay (propagated)
                      343.1 1343.1   clock network delay (propagated)
                             -18.4   slack (VIOLATED)

The top's registers hang under up to 13 levels that part early, so two
registers that talk to each other share little of their clock paths, and the
5% derates on the rest turn the tree builder's skew into about twice as much
against setup. A bound of 60 ps built the same tree as 40 ps (the tree's own
skew was 37 ps). With 25 ps the tree's own skew was 16 ps, and the routed
cluster met setup by 21.8 ps with 5,935 hold buffers against 6,605. The top's
registers came 28 ps later (mean 435 ps), which the cap allows.

Results
-------

The clock check reads the flat cluster at the final settings as follows
(slow corner)::

    group       sinks   earliest       mean     latest     spread
    bank_pin        4      215.7      227.2      235.8       20.1
    bank_flop   18748      389.8      411.6      432.1       42.4
    bank_sram      40      364.4      391.1      423.6       59.2
    top_flop     5102      413.8      435.4      448.5       34.7
    top_sram        4      431.3      433.0      434.1        2.7
    all         23894      364.4      416.6      448.5       84.0
    clk_core slow: insertion 448.5 ps (limit 595), skew 84.0 ps (limit 100)

and ``check-clock-bad`` fails it as it should::

    clk_core slow: insertion 448.5 ps (limit 400), skew 84.0 ps (limit 100)
    clock check: insertion 448.5 ps over 400 ps

=========================================  ===========  ===========
figure                                     before       after
=========================================  ===========  ===========
flat cluster insertion, slow               617.8 ps     448.5 ps
flat cluster skew, slow                    83.8 ps      84.0 ps
flat cluster insertion, fast               359.8 ps     305.3 ps
flat cluster skew, fast                    47.8 ps      56.2 ps
bank clock pins (trunk), slow              278 to 298   216 to 236
bank clock pins (trunk), fast              160 to 177   143 to 162
bank flops, mean arrival in the cluster    561.1 ps     411.6 ps
top flops, mean arrival                    594.1 ps     435.4 ps
bank SRAMs ahead of bank flops (slow)      -10.1 ps     20.5 ps
bank SRAMs ahead of bank flops (fast)      -10.5 ps     7.6 ps
bank's own tree, latest (tree stage)       314.1 ps     213.2 ps
bank's own tree, mean (tree stage)         288.2 ps     200.9 ps
bank routed setup WNS                      +39.9 ps     +59.3 ps
bank routed hold WNS                       +19.1 ps     +19.7 ps
cluster routed setup WNS                   +20.1 ps     +21.8 ps
cluster routed hold WNS                    +18.1 ps     +17.4 ps
bank hold buffers, routed                  4,487        3,986
cluster hold buffers, routed               6,538        5,935
bank cells, routed                         20,443       19,666
cluster cells, routed                      23,566       22,666
=========================================  ===========  ===========

Hold buffers are the instances named ``hold*`` in the routed DEF. The skew
at the slow corner holds the SRAM lead, which is skew on purpose. The
"before" column is the tree of the bring-up runs, and the "after" column the
committed flow with the 25 ps bound, the later spare cells and the new supply
grids.

Open points
-----------

* The trunk has no double-width rule. Both trials failed setup on the
  register block's counter paths, which also fail without the rule, so the
  rule needs a trial once the step flops are placed beside their counters.
* Three of the ten SRAM clock pins of a bank find no tap within 40 um that is
  early enough, and the lead is 20 ps on average at the slow corner and 8 ps
  at the fast one, against the 30 ps planned.
* Scan shift paths take about 4,000 hold buffers at each level, because a
  direct ``QN`` to ``SI`` connection meets hold by about 18 ps, under the 25 ps
  margin. Cutting them needs a delay on the chains or a margin that follows
  the routed loss path by path, neither of which was tried.
* The ingest inputs still miss hold by 25 to 40 ps at the tree stage and take
  two or three buffers each.
* The top's setup moves by tens of ps with small changes to the tree, because
  related registers part early in it. The register block's step flops stand
  at the east end of the strip, 300 um from their counters, and those paths
  missed by 0.9 to 88.2 ps in some runs with a 40 or 60 ps bound. The 25 ps
  bound was tried on one run only.
* Sign-off and the flat hold check were not run on these layouts.
