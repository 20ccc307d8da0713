Power grids of the bank and the cluster
=======================================

The first full sign-off of the routed bank failed its static drop, and the
same kind of grid put the top's egress SRAMs over the top's limit in the
flow's own analysis. These
runs found the cause in the SRAM supply connections and in the spacing of
the bank's M5 straps, and rebuilt both grids. Every layout went from the same
synthesized netlists through ``make pnr-bank-timing pnr-cluster-timing-all
pnr-ir`` with ``BANK_VIEW_SOURCE=route``. Sign-off figures are from
``signoff run signoff/agg_bank.toml --only power,ir`` on frozen copies of the
layout, with the SRAM power of the configuration (3.0 mW for each table SRAM
and 0.5 mW for each bitmap SRAM on top of their Liberty power).

Bank
----

Sign-off put the worst drop on the bitmap SRAMs, in the middle of their
supply stripes::

    fail drop/VDD: 2.7621 % (at most 1), 19.3 mV at u_walker.g_bitmap[0].u_bitmap.u_ram (63.083, 28.464)
    fail drop/VSS: 2.6156 % (at most 1), 18.3 mV at u_walker.g_bitmap[0].u_bitmap.u_ram (63.083, 27.696)

Each ``fakeregfile_32x46`` has two clock pins, and its Liberty view charges
2.7 mW to each at 1 GHz, so a bitmap SRAM draws about 6 mW, as much as a
table SRAM on a tenth of the supply stripes. Its 11 VDD stripes are 0.096 um
M4 bars across its 6.08 um width. The core M5 straps stood 5.4 um apart, so
one VDD strap crossed each bitmap, near one edge (x = 65.23 um over a macro
from 60.04 to 66.12 um). All of its current went through 11 single V4 cuts of
11.8 ohm and up to 5 um of stripe. The table SRAMs had three straps each and
stayed under 4 mV, but the straps landed on the ends of the outer columns'
stripes, which gave 218 PDN-0110 warnings (no via) in the grid stage.

``analyze_power_grid`` on the routed bank, with the powers of the sign-off
run, showed the second limit. With the bitmaps mended, the worst cells were
clock buffers midway between two straps, at 3.7 mV along the 0.018 um M1 and
M2 rails. That is more than half of the bank's 6.3 mV.

We made two changes:

* Each SRAM master gets a macro grid of M5 straps of its own, found by
  querying the placed instances. The straps are spaced so that a stripe's
  share of the current loses at most 1 mV in its V4 cuts (11 straps of each
  net 0.528 um apart over a bitmap SRAM), and never further apart than the
  core straps. These grids take no halo. The bitmaps abut each other and
  the table column above them, and with a 2 um halo each grid dropped the
  straps in its neighbour's halo, which left the bitmaps at 9.9 mV.
* The core M5 straps stand 2.7 um apart instead of 5.4 um. The clock buffers
  then see 1.3 mV.

=================================  =================  =================
routed bank                        grid before        grid after
=================================  =================  =================
sign-off drop VDD                  2.76% (19.3 mV)    0.61% (4.26 mV)
sign-off drop VSS                  2.62% (18.3 mV)    0.36% (2.52 mV)
worst place                        bitmap SRAM 0      SRAM clock buffer
``pnr-ir`` drop VDD, VSS           3.30%, 3.21%       0.69%, 0.41%
func setup, hold (routed)          +60.8, +14.7 ps    +59.3, +19.7 ps
router violations                  0                  0
PDN-0110 warnings                  218                0
=================================  =================  =================

The power of both sign-off runs was 66.6 mW. The first sign-off run, without
the SRAM power (41.8 mW), had read 2.53% and 2.40%. The sign-off figure before the
change comes from a layout of commit 02e43ef, and the other rows from two
layouts of commit 862396a that differ only in the grid. In the new grid the
worst place is no longer an SRAM. It is a pair of ``BUFx16f`` SRAM clock
buffers (``clock_lead_3`` and ``clock_lead_7``) stacked in two rows beside
the east edge of the third table column. On the older clock tree, without
those buffers, the same grid read 0.35% and 0.34% at the bitmap SRAMs.

Cluster
-------

The top had the same weakness on its four ``fakeregfile_64x64`` egress SRAMs
(two clock pins each, 18 stripes over 8.36 um, one or two core straps
across). They now take the same SRAM grid. With the 1 mV budget of the bank
that meant seven strap pairs over each, and the routed top then missed setup
by 18.4 ps on 26 merge endpoints, with 55 ps of clock skew on the worst path.
The same cluster with the old top grid met at +27.3 ps. The top's budget is
a sixth of its own 12.6 mV, so 2 mV, which gives four strap pairs 2.064 um
apart, and that layout met at +37.4 ps. One layout of each kind does not
prove that the straps cost the slack, but the looser pitch serves the limit
as well.

=================================  =================  =================  =================
routed cluster                     grid before        seven pairs        four pairs
=================================  =================  =================  =================
``pnr-ir`` drop VDD                2.26% (15.8 mV)    0.71% (4.96 mV)    0.88% (6.18 mV)
``pnr-ir`` drop VSS                2.02% (14.1 mV)    0.67% (4.71 mV)    0.85% (5.93 mV)
worst place                        egress SRAM 3      egress SRAM 1      egress SRAM 1
func setup, hold (routed)          +38.1, +16.6 ps    -18.4, +18.5 ps    +37.4, +17.0 ps
router violations                  0                  0                  0
=================================  =================  =================  =================

The top's drop comes from ``make pnr-ir``, which runs ``analyze_power_grid`` on
the routed levels with vectorless activity at the typical corner. It adds the
plan's SRAM power to the Liberty power of each SRAM, gives each bank the total
of the bank's own run (81.0 mW), and writes ``route.ir.rpt`` beside each routed
database. On the bank it reads a little above sign-off (0.69% against 0.61%).

Sign-off of the cluster with four strap pairs (``signoff run
signoff/agg_cluster.toml --only power,ir``) passed::

    drop/VDD: 1.0216 % (at most 2), 7.15 mV at u_egress.g_sram[1].u_sram.u_ram (505.164, 15.024)
    drop/VSS: 0.98457 % (at most 2), 6.89 mV at u_egress.g_sram[1].u_sram.u_ram (505.164, 15.024)

The four banks drew nothing in that run, and the top's power was 32.3 mW.
The run's note names Liberty and ``power.macro_mw`` as the only sources of
the banks' power, and the cluster configuration gives ``agg_bank`` none. A second run that named
the bank's sign-off report under the bank's macro entry drew 32.3 mW as well.
The worst place is the egress SRAM at the east end of the strip, where little
of the banks' current passes, and ``pnr-ir`` with 81.0 mW a bank put the same
SRAM at 0.88%.

Open points
-----------

* The cluster's sign-off drop leaves out the banks' power until the cluster
  configuration gives ``agg_bank`` a ``macro_mw`` (66.6 mW from the bank's
  run).
* Bank views written from the placed bank (the default
  ``BANK_VIEW_SOURCE=place``) give ``clk_core`` a pin capacitance of 1.64 pF,
  the whole unbuffered clock net. The top's buffer that drives each bank
  pin then draws 0.8 mW, and ``analyze_power_grid`` read 9.7% of drop at
  those four buffers. Views from the bank with its tree (2.9 fF) do not show this.
* Macro grid straps over the upper table SRAMs reach the die's north edge
  and became 24 M5 pins of each supply net in the bank, beside its M6 strap
  pins. Sign-off feeds the nets over the M6 pins only.
* On the new bank grid the sign-off's routing and drc checks passed as well.
  The drc deck ran on 59 of the die's 294 windows, and its markers in the
  rules that stock blocks also break, which are not judged, rose from 24,266
  to 35,011. The cluster's routing, drc and lvs checks and the bank's lvs were
  not run on the new grids.
