Closure of revision A
=====================

These runs took both levels from the layout of commit 057eed6, where the bank was
signed off and the cluster missed setup and slew, to the layout that the whole
sign-off run of commit 96a875b judged. They are grouped by violation class. Each
layout was built with ``make PNR_THREADS=4 pnr-gds`` and judged with the own
checks (``make checks pnr-clock-check``); setup is at the slow corner and hold at
the fast corner, func mode, from the flow's stage reports unless a line says
sign-off. The outline trial, the spare cells and the mutants have records of
their own (*Cluster outline trial, 2.5:1*, *Spare cells of the bank and the
cluster*, *Mutant survivors*).

Hold repair
-----------

The routed bank carried 4,018 hold buffers against 13,447 synthesized cells and
the cluster 6,193 against 11,486 (layout of d4b3a6a). Most sat on scan shift
paths, a ``QN`` wired to the next ``SI``, which meet hold by about 18 ps before
routing and took a buffer only because the flow repaired hold with 25 ps in hand.

The margin was first set from the measured losses, 10.6 ps from global to
detailed routing plus 3.6 ps from the flow to sign-off, so 14 ps, and the bank got
an ECO stage on its routed database like the cluster's. The ECO's hold repair,
given its own 10 ps margin, then inserted 679 buffers on a bank whose worst hold
slack was already 11.5 ps. Given a margin of zero or more, the repair pads
endpoints that meet hold narrowly, whatever sign-off reads there (the log lines
are in the tools notes, section Hold repair). The ECO stage therefore adds its margin to the
hold uncertainty for the repair and aims just below zero; on that bank it then
inserted nothing. A second trial moved the rest of the routing loss out of the
estimate as well: 5 ps before routing, and every endpoint under 10 ps repaired on
extracted wires in the ECO stage, where the loss is known path by path. On the
bank that halved the hold buffers again with the same final slack:

=========================  ==============  ==============  ==============
bank, routed and ECO       25 ps, 25 ps    14 ps, 10 ps    5 ps, 10 ps
=========================  ==============  ==============  ==============
hold buffers               4,018           1,583           704
setup WNS                  +76.8 ps        +71.8 ps        +72.3 ps
hold WNS (ECO)             +17.3 ps        +11.5 ps        +11.3 ps
=========================  ==============  ==============  ==============

The cluster's ECO margin followed at 10 ps too. With 5 ps, flat timing of the
cluster failed hold at FF by 5.0 ps on 33 ingest registers: flat timing counts
the port budgets from the mean clock arrival over every flip-flop, the banks'
included, about 9 ps earlier than the mean over the top's own that the cluster's
flow uses, and the ECO had left those registers at 9.9 ps.

The ingest inputs were not given an earlier leaf. With the 10 ps ECO margin they
meet hold in flat timing, and the 115 buffers left on them were not worth a
change to the tree.

Clock tree
----------

The tree runs had read 84.0 ps of skew over every sink of the flat cluster, and
the 057eed6 build 103.1 ps. The difference was in the top's registers: the tree
stage put them at 506.5 to 531.8 ps on estimated wires, and the routed build at
467.7 to 515.5 ps, a spread of 47.8 ps against 25.3. The register block's step
registers stood 300 um from their counters then, and the leaves that fed both
reached across the strip. With the step registers beside their counters (commit
f3a148b) the same check read 74.1 ps.

The trunk's double-width, double-spacing rule was tried a third time on that
layout, on every net from the clock pin to the four bank clock pins:

=====================================  =============  =============
cluster, routed and ECO                no rule        rule
=====================================  =============  =============
setup WNS                              +30.9 ps       +45.0 ps
hold WNS, flat timing at FF            +0.4 ps        +4.0 ps
skew, every sink, slow corner          70.3 ps        65.4 ps
insertion, slow corner                 448.3 ps       445.5 ps
router markers                         0              0
=====================================  =============  =============

The rule stays. The two earlier failures were on the register block's counter
paths, which also fail without the rule when their step registers stand far
away.

After the spare cells were packed, the four-state run of the routed netlists
read unknown control outputs from 466 ns, and a whole sign-off run of the bank
failed equivalence on one macro input::

    FAIL  equiv        5 of 6 items passed, 224 s
            fail macros: 1 of 1324 macro inputs differ from the synthesised netlist: u_walker.g_bitmap[1].u_bitmap.u_ram/wclk

The SRAM lead had tapped that bitmap SRAM's write clock from the root of a gated
subtree (``clkbuf_0__05724_``, behind a clock gate's ``GCLK``), the nearest tree
net with the right arrival. Its writes then followed the gate's enable, and the
bitmap rows written after reset stayed unknown. The lead now takes only nets that
trace back to the pin's own clock through buffers and inverters, and the spare
flip-flops' leaves are chosen by the same rule. The earlier layouts had found an
ungated tap by chance.

With the fix the tree stage puts the bitmap SRAMs on their target and one of the
eight table SRAMs; the others find no tap within 40 um that is early enough and
come 5 ps behind to 21 ps ahead of the flip-flops' mean. On the routed cluster the
banks' SRAM clock pins see the clock at 352.5 to 403.3 ps at the slow corner,
against a mean of 402.6 ps for the banks' flip-flops, so the lead is 0 to 50 ps
and 23 ps on average. The ECO stage buffers the SRAM inputs that the lead leaves
short of hold.

Final figures of ``make pnr-clock-check`` (the bank pins are the end of the
trunk and are not sinks):

==========  ====================  ====================
corner      insertion             skew, every sink
==========  ====================  ====================
slow        439.2 ps              86.7 ps
fast        301.4 ps              53.5 ps
==========  ====================  ====================

The skew stays under the 90 ps that we aimed at, so that the ECO stages cannot
use up the 100 ps limit. Its ends are the SRAM clock pins of the banks (352.5 ps
earliest, the lead) and the top's latest register (439.2 ps).

Timing views of the bank
------------------------

The cluster's flow and its sign-off read the bank as Liberty views. They were
written from the placed or routed bank with estimated wires; they now come from
the bank's ECO stage with its extracted SPEF, one corner a session and with the
constraints read without ``set_driving_cell``. On the first cluster built on them
the clock latency of the bank view fell from 205.1 to 194.0 ps at the slow corner
and clock-to-output by about 10 ps on average, and the routed cluster missed setup
by 51.9 ps before its ECO stage (+1.0 ps after it), on paths inside the top whose
two clocks the new tree had parted by 51 ps. With the trunk rule and the hold
margins above, the cluster built on these views routes at +47.3 ps.

Result
------

==============================  ==================  ==================
figure                          before (057eed6)    after (96a875b)
==============================  ==================  ==================
bank hold buffers               4,018 (d4b3a6a)     1,206
cluster hold buffers            6,193 (d4b3a6a)     3,327
bank setup, sign-off            +87.9 ps            +89.1 ps
bank hold at FF, sign-off       +16.3 ps            +10.5 ps
cluster setup, sign-off         -24.3 ps            +55.8 ps
cluster hold at FF, sign-off    +9.5 ps             +7.1 ps
flat setup, slow                -6.1 ps             +47.4 ps
flat hold, fast                 -3.0 ps             +8.1 ps
skew, slow                      103.1 ps            86.7 ps
insertion, slow                 515.5 ps            439.2 ps
spare cells, bank / top         2.46% / 2.57%       3.32% / 3.35%
bank power, workload            66.6 mW             66.6 mW
cluster power, workload         298.9 mW            298.3 mW
==============================  ==================  ==================

Both levels gave SIGNOFF PASS in that run and every own check passed. The
fewer hold buffers hardly show in the power figures, because the SRAMs take
58.9 of the bank's 66.6 mW (sign-off's power figures, typical corner).

Sign-off's own figures of the final layout are in ``runs/signoff.csv`` and the
report excerpts in ``runs/signoff/``.

Open
----

* The cluster still holds 3,327 hold buffers. About 1,300 end on scan shift paths
  of the top, whose registers spread over 48 ps of clock arrival, and about 700
  on the bank outputs into the merge's head buffers, mostly from bank 2. Ordering
  the top's chains by leaf, and balancing the bank pins against the top's
  registers, were not tried.
* Seven of the eight table SRAMs of a bank miss the planned 30 ps lead at the tree
  stage, and the routed lead is 23 ps on average.
