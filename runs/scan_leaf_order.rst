Scan chains in leaf order
=========================

Of the hold buffers of release 1.1, 1,471 of the top's 3,083 and 943 of the
bank's 1,206 sat on scan shift paths. This record changes the stitch so that a shift path
launches and captures on one clock leaf where it can, and measures the result
with the new scan report (``make pnr-bank-scan pnr-cluster-scan``). The figures
before are the report's on the release 1.1 layouts of the build folder, the
figures after are from ``make PNR_THREADS=4 pnr-bank-eco pnr-bank-views
pnr-cluster-eco`` on this branch. The clock tree settings and the hold margins
are those of release 1.1.

Cause
-----

The chains were cut from stripes of equal flop count and snaked through 5 um
bands, so a chain took whatever flop stood next to it. Neighbouring flops are
often behind different clock gates, and after the tree only 39.1% of the
bank's shift paths and 31.5% of the top's launched and captured on one leaf.
The arrival differences themselves were small, but the hold buffers gathered
on the paths that crossed from one gate net to another (eco stage, fast
corner)::

    scan report eco fast: 1206 hold buffers, 943 on shift paths, 897 of them driving an SI pin; SI hold slack worst 11.4 ps, 0 under 10 ps
    scan report eco fast: leaf 1836 paths, 0 hold buffers, 3497 um; gate 1043 paths, 24 hold buffers, 3167 um; across 1820 paths, 912 hold buffers, 3496 um; longest 77.9 um, ...
    scan report eco fast: 3083 hold buffers, 1471 on shift paths, 1278 of them driving an SI pin; SI hold slack worst 10.7 ps, 0 under 10 ps
    scan report eco fast: leaf 1641 paths, 38 hold buffers, 3016 um; gate 487 paths, 54 hold buffers, 2493 um; across 3084 paths, 1373 hold buffers, 6679 um; longest 268.9 um, ...

The first two lines are the bank's, the last two the top's. "leaf" counts the
paths on one leaf, "gate" those on two leaves under one gate net and "across"
those between gate nets.

Fix
---

The stitch predicts each flop's leaf from its gate net and takes the flops of
one gate net along a Hilbert curve over the net's sinks, cut into runs at
steps over 20 um and joined nearest end first (plan, *Scan*). The chains are
cut from that order in equal counts, with the same ports and counts per clock
and the synchronizer rule as before.

Two earlier versions failed. Without runs, with the gate nets simply one
after another, the top's free-running clock put a 499 um hop on a chain
(``g_repeater[1].u_repeater.cmd_value[9]`` under bank 1 to ``spare_49_1`` in
the egress channel), and ``make check-scan-cluster`` failed with "agg_cluster
chain 16 stops after 1278 flops". We did not find which hop stopped the
trace; a later run showed the cause, a shift path through nine buffers where
the check's trace followed eight (run record *Power and area recovery*). With
each gate net turned to start next to the end of the one before,
the cluster missed setup by 5.6 ps from ``scan_en`` to ``u_bank0/scan_en``:
the bank's ``scan_en`` setup in its slow view rose from 340.8 to 391.0 ps, and
the bank's clock tree stage had put ``scan_en_buffer_0_95`` behind
``scan_en_buffer_0_98``, one buffer level more on the bank's latest
``scan_en`` path. Both layouts are gone, and the
figures are from their logs and reports.

Results
-------

Eco stage unless noted, slow / fast corner for the differences:

=================================  =====================  =====================
figure                             bank, before / after   top, before / after
=================================  =====================  =====================
shift paths on one leaf            1,836 / 3,765          1,641 / 4,045
                                   (39.1% / 80.1%)        (31.5% / 77.6%)
shift paths across gate nets       1,820 / 30             3,084 / 94
difference max, slow               15.0 / 16.2 ps         22.6 / 30.2 ps
difference max, fast               12.1 / 10.7 ps         24.8 / 19.5 ps
difference mean                    0.0 / 0.0 ps           0.0 / 0.0 ps
hold buffers, cts stage            312 / 174              960 / 356
on shift paths, cts stage          197 / 6                567 / 51
hold buffers, eco stage            1,206 / 276            3,083 / 1,469
on shift paths, eco stage          943 / 47               1,471 / 102
of them driving an SI pin          897 / 43               1,278 / 73
shift-path wire, flop to flop      10,160 / 10,190 um     12,188 / 16,613 um
longest hop                        77.9 / 112.3 um        268.9 / 188.2 um
chain lengths                      1,175 to 1,176, equal  1,289 to 1,290 and
                                                          59, equal
setup WNS (flow, slow)             +76.5 / +39.6 ps       +30.0 / +38.2 ps
hold WNS (flow, fast)              +11.4 / +12.0 ps       +10.7 / +11.0 ps
cells                              17,073 / 16,363        20,509 / 18,999
SLVT share                         4.6% / 4.4%            18.1% / 10.5%
=================================  =====================  =====================

Shift paths by difference at the fast corner, eco stage:

===============  =============  =============
difference (ps)  bank           top
===============  =============  =============
-25 to -20       0 / 0          8 / 0
-20 to -15       0 / 0          2 / 2
-15 to -10       5 / 0          32 / 13
-10 to -5        154 / 10       188 / 62
-5 to 0          2,191 / 2,322  2,360 / 2,538
0 to 5           2,199 / 2,357  2,391 / 2,523
5 to 10          143 / 9        190 / 61
10 to 15         7 / 1          31 / 10
15 to 20         0 / 0          0 / 3
20 to 25         0 / 0          10 / 0
===============  =============  =============

No path fell outside these bins at the fast corner. At the slow corner the
top has four paths beyond 25 ps either way after the change, the latest at
+30.2 ps. The hops between leaves are not turned by arrival, so about half of
them still capture later than they launch (2,367 of the bank's 4,699 paths at
the fast corner, 2,596 of the top's 5,212), but all but 10 and 74 of them
within 5 ps.

The bank's setup fell to +39.6 ps. Its worst path, from
``u_cmd_queue.read_pointer[1]`` to ``u_walker.walk_bucket[1]``, runs through
the same instances as in release 1.1, where placement repair had made most of
them SLVT. Here they stay RVT and LVT, and the path met setup by 47.4 ps at
placement against 234.1 ps in release 1.1 (``report_checks`` on each
``place.odb``).

Checks
------

=================================  ========================================================
command                            result
=================================  ========================================================
``make pnr-bank-check``            passed, scan_chains pass (4703 flops on 4 chains)
``make pnr-cluster-check``         passed, scan_chains pass (5217 flops on 21 chains)
``make check-scan-bank``           PASS, 4 chains shifted 1240 cycles
``make check-scan-cluster``        PASS, 21 chains shifted 1354 cycles
``make check-spares``              bank PASS (area 3.37%); cluster FAIL on area
``make check-timing-func``         PASS, setup +38.2 ps at slow, hold +8.5 ps at fast
``make check-timing-scan``         PASS, setup +189.4 ps at slow, hold +8.5 ps at fast
``make pnr-clock-check``           slow FAIL (skew), typical FAIL (sink slew), fast PASS
``make check-scan-report-bad``     the report fails on every planted fault
``make equiv-bank``                EQUIVALENT (exit 0) on the placed bank
                                   (``EQUIV_NETLIST=build/agg_bank/place.v``)
``make check-floorplan-bad``,      each fails on every planted fault
``check-place-bad``,
``check-outline-bad``,
``check-scan-bad``,
``check-spares-bad-bank``,
``check-spares-bad-channel``
``make check-spares-bad-wiring``   FAIL: the case fails clock and chain as planted,
                                   but expects ``area pass``
=================================  ========================================================

Three own checks that release 1.1 passed now fail at the cluster::

    spares agg_cluster: area FAIL, 113.3 of 3192.8 um2 (3.55%), 2.5 to 3.5% allowed
    clock check: skew 104.6 ps over 100 ps
    clock check: clk_core slew 70.3 ps at spare_49_1/CLK, 14 top sink pins over 60 ps

The spare area is the same 113.3 um2 as in release 1.1, 58 sets with none
added for the share, so it is at the floor that coverage sets. The top's
logic fell from 3,337.3 to 3,192.8 um2 with the hold buffers, and the share
rose from 3.40% to 3.55%. The faulty wiring case of the spare check reads
the same layout, so it now misses its expected ``area pass`` line. One set
less (about 1.95 um2 of the 113.3) would bring the share to 3.49%.

The skew runs from the bank's SRAM clocks to the top's flops. The bank's clock
lead now taps ``u_table.g_way[2].u_low.u_ram/clk`` at 150.7 ps against a target
of 168.2 ps (167.1 ps was the earliest SRAM in release 1.1), and the flat
cluster reads the bank's SRAMs from 393.6 ps (406.7 ps before) and the top's
flops up to 498.2 ps (491.6 ps before).

The 14 slow sinks are the spare flops of the egress channel. After the tree
they moved onto ``clknet_leaf_59_clk_core``, a ``BUFx8`` at y = 42.9 um with 40
pins, where release 1.1 had them on ``clknet_leaf_24_clk_core``, a ``BUFx12f``
at y = 57.2 um with 36 pins. ``spare_49_1`` stands at y = 138.8 um.

Open
----

* The top's spare share over 3.5% and the clock tree's skew and slew misses
  above were closed in the integrated flow (one spare flop a set in the top,
  the clock tree steps under the 62 ps limit), run record *Power and area
  recovery*.
* The bank's layout is no longer that of release 1.0.
* Hops between leaves are not turned so that the capture clock comes first.
* Sign-off was not run on these layouts; it ran on the integrated ones.
