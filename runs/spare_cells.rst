Spare cells of the bank and the cluster
=======================================

The specification asks for spare cells of about 3% of the cell area in each
level (we hold 2.5 to 3.5%), a full set in every 30 um square of rows, and
spare flip-flops on existing clock leaves and scan chains. At the last whole
run neither level met it, and the check itself measured the wrong squares.
All figures below come from ``make PNR_THREADS=3 BANK_VIEW_SOURCE=route
pnr-gds`` followed by ``make check-spares check-spares-bad``, and the timing
lines from the routed bank's ``route.log`` and the cluster's ``eco.log``.

Cause
-----

The check took its square from ``flow(spare_tile)``, the flow's own 24 um
insertion grid, so it asked for a set in every 24 um square. With sets on a
24 um grid that only holds where a set has no width, and the check reported
4,063 of 4,265 squares in the bank. Measured with 30 um squares, the bank's
old layout was fully covered::

    spares agg_bank: coverage pass, 2271 of 2271 squares of 30 um (at least 90% rows, 1.0 um steps) hold a full set
    spares agg_cluster: coverage FAIL, 5870 of 6025 squares of 30 um (at least 90% rows, 1.0 um steps) hold a full set
    spares agg_cluster: square at (38.1, 1.1) um has 1 of 2 SDFHx1_ASAP7_75t_R

Edges, the SRAM channels and the south pin margin cost nothing: with ideal
sets of 2.4 by 0.8 um on the old points, every 30 um square of both levels
holds a set for tiles up to 27 um. The misses of the cluster came from spare
flip-flops that the flow changed after insertion. Repair at placement sized
``spare_2_1`` and ``spare_17_1`` up to ``SDFHx2``, because their scan outputs
drive long wires, and later stages moved 48 of the 96 spare flip-flops by up
to 7.9 um (``spare_0_0`` from x = 13.6 to 21.5 um). Only the gates of a set
were held by ``dont_touch``.

The area share fell between placement and the end. The bank's sets were
2.86% of the logic at placement and 2.46% at the end, because repair, the
clock tree and the hold buffers added 14% of logic after them (24% in the
cluster, 3.34% down to 2.63%).

The new clock rule found a third fault. In the old bank 30 of 80 spare
flip-flops hung on leaves of their own, such as ``clknet_leaf_63_clk_core``,
which drives six spare flip-flops and nothing else.

Fix
---

The check now fixes the square at 30 um and the area band at 2.5 to 3.5% in
its own code, and takes only the set composition from the level's settings.
It also follows the DEF's connectivity. Every spare flip-flop's clock net must
be driven by a buffer or inverter that leads back to a clock port and must also
clock a design flip-flop. Every spare flip-flop must lie on a chain that runs
from a ``scan_in`` port to a ``scan_out`` port through SI and QN, across
buffers, inverters and the bank instances. Two faulty cases show each rule
failing. ``tests/cases/spares_bad`` removes every even-numbered set of the
bank (area, coverage and chain fail), and ``tests/cases/spares_wiring_bad``
clocks ``spare_3_0`` of the cluster from the port and ties the scan input of
``spare_5_1`` low (clock and chain fail, area and coverage pass).

Placement keeps one set on every 24 um tile that holds rows. Each set is now
packed by the flow into three abutting rows at the middle of the tile's
middle row, about 2.3 by 0.8 um, clear of the taps, and set FIRM, so that
neither the legalizer nor later stages can move it. Two sets on neighbouring
tiles are then at most 24 um apart, which leaves 3.7 um to spare in every
30 um square. The flip-flops stay free of ``dont_touch``, because the clock
tree and hold repair must still connect their pins. Nothing sized them in
these runs.

Two new settings in each level's configuration give the rest of the area.
``flow(spare_groups)`` names instance groups by pattern with a number of extra
sets, packed after global placement as near to the centre of the group as the
rows allow. It holds ``u_merge.*`` with 4 sets in the bank and ``u_merge.*``
and ``u_reg_core.*`` with 4 sets each in the top, for the revision B patches.
The bank's merge logic is split over both channels, so its centre falls on
the SRAMs and the sets go to the nearest rows, at the west edge of the east
channel. Where the grid and the groups stay under ``flow(spare_share)`` of the logic expected at
the end (``flow(spare_growth)``, 1.14 in the bank and 1.24 in the cluster),
one more set goes into each of the tiles with the most logic. The placement
log tells the count::

    spares: 4 sets near (66.7, 77.6) um, the centre of 483 cells of u_merge.*
    spares: 49 sets (40 on the 24.0 um grid, 4 in groups, 5 in the busiest tiles), 91.4 um2
    spares: 3.39% of the logic area now, 2.98% of 2974 um2 expected at the end

Results
-------

Spare area includes the tie cells that repair splits off for the data pins of
the spare flip-flops, which carry the flip-flop's name (4.3 um2 in the bank).
Timing is setup WNS at the slow corner and hold WNS at the fast corner, func
mode, from the routed bank and the cluster after its ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - bank before
     - bank after
     - cluster before
     - cluster after
   * - spare sets
     - 40
     - 49
     - 48
     - 56
   * - spare area (um2)
     - 74.6 of 3,039.4 (2.46%)
     - 95.7 of 3,079.3 (3.11%)
     - 89.6 of 3,409.4 (2.63%)
     - 109.4 of 3,437.4 (3.18%)
   * - 30 um squares with a full set
     - 2,271 of 2,271
     - 2,271 of 2,271
     - 5,870 of 6,025
     - 6,025 of 6,025
   * - spare flip-flops on shared leaves
     - 50 of 80
     - 61 of 98
     - 96 of 96
     - 112 of 112
   * - spare flip-flops on whole chains
     - 80 of 80
     - 98 of 98
     - 96 of 96
     - 112 of 112
   * - setup WNS (ps)
     - +76.8
     - +75.6
     - +26.2
     - +14.9
   * - hold WNS (ps)
     - +17.3
     - +17.0
     - +18.7
     - +17.8
   * - cells
     - 19,777
     - 20,054
     - 22,776
     - 22,937

The cluster passes every rule. The bank passes area, coverage and chains and
fails the clock rule::

    spares agg_bank: clock FAIL, 61 of 98 spare flops on 23 tree leaves shared with design flops
    spares agg_bank: spare_11_0 hangs on clknet_leaf_92_clk_core, a branch of clk_core without design flops

Open points
-----------

The 37 spare flip-flops of the bank on leaves of their own stand where no
design flip-flop is near. Thirty of them are in the channels above y = 130 um
and seven at the east end of the band (``spare_4``, ``spare_5``, ``spare_10``
and ``spare_11``). In the first run of this change the upper ones were 25 to
100 um from the nearest flip-flop, and the band's nearest were behind clock
gates 11 to 30 um away. The tree builder forms clusters from neighbouring
sinks, so no choice of clock net at placement puts these on a shared leaf.
They need a step after the tree is built, which moves each of them onto the
nearest leaf that clocks design flip-flops and removes the leaf buffers left
without load. That step belongs to the clock tree stage, outside this change.
We tried it outside the flow on the tree database of the first run (36 such
flip-flops). The check then passed all four rules, with the flip-flops up to
104 um from their new leaf buffers (2,257 um in all), and we did not measure
what that does to the tree's timing.

The bank's timing matches the run before (+75.6 against +76.8 ps setup, +17.0
against +17.3 ps hold). The cluster lost 11.3 ps of setup slack and 0.9 ps of
hold slack, and its worst path runs from
``u_merge.g_bank[2].u_head.read_select`` to ``u_merge.beat_data[95]``
(+14.9 ps). These figures move a lot with small changes. A first version of
this change, which differed only in putting the group sets at the member cell
nearest to the centre, routed the bank at +40.1 ps setup and +11.6 ps hold and
the cluster at +12.4 and +19.7 ps. A bank run of that version without the five
sets in the busiest tiles gave +42.6 and +13.3 ps, so those sets were not the
cause. We cannot yet tell how much of the cluster's loss the packed sets
cause. Sign-off was not run on these layouts.
