Elderberry-AGG plan
===================

Elderberry-AGG is one cluster of the monitoring offload chip's downsampling
aggregator. Samples (series, bucket, value) arrive on a 256-bit AXI4-Stream, four
to a beat. Each is steered by ``series[1:0]`` to one of four bank partitions, where
it is merged into a running aggregate (count, min, max, 64-bit sum, first, last)
held in a 4-way hash table. When the chip's watermark passes a bucket, every bank
walks that bucket's presence bitmap in ascending series order, reads the
aggregates out and frees them, and the top merges the four sorted streams onto the
egress AXI4-Stream, one record a beat. The cluster is built in ASAP7 at 1.0 GHz as
four copies of one hardened bank (``agg_bank``) under a shared top
(``agg_cluster``). The chip carries 16 clusters, and each owns 4,096 series.

What is seen at the ports and registers is specified in the interface
specification.

RTL freeze
----------

The RTL is frozen at commit fd62415, with the bank's outline at 132.2 x 205.2 um
from the 54% partition utilization (see Floorplan). The cluster's outline was
571.2 x 251.1 um (2.27:1) at the freeze and in release 1.0; release 1.1 takes it
to 596.0 x 238.7 um (2.50:1, long side east-west) with the egress SRAMs in a
column, with no change to the RTL. The last changes before the freeze each
answered a failing run or test: the
merge lets a bank with an empty head take part with a floor key (three bubbles
at the start of each drain held eviction at 998 records a kilocycle), the
register port loads its held fields a cycle after the request (gate-level reads
took a stale address), and ``m_axis_tlast`` is qualified by the valid register
(it was unknown after reset in the four-state simulation). After the freeze an
RTL change needs such a reason. The top's RTL changed once after release 1.3, at
commit 1c4e5c6, for three defects that the testbench had missed (run record
*Watermark, register handshake and reset mends*); the bank's is as frozen. This page gives the units, their pipeline, the memories, clocks,
resets, floorplan and the budgets derived from the targets.

Targets
-------

================================  =============================================
item                              target
================================  =============================================
core clock ``clk_core``           1.0 GHz, setup uncertainty 30 ps, hold 10 ps
register clock ``clk_reg``        100 MHz, asynchronous to ``clk_core``
scan shift                        100 MHz on both clocks (mode ``scan``)
corners                           SS 0.63 V 100 C with 5% OCV; hold also at FF
input delay                       ingest 500 ps, watermark 400 ps
output delay                      egress 450 ps
register port                     4.0 ns in and out
core clock insertion              595 ps at most, skew 100 ps at most
SLVT share                        35% of cells at most
partition utilization             54%
channels between partitions       12 um at most
routing layers                    bank M1 to M6, cluster M1 to M7
static IR drop                    3% per rail, 1.0% in a bank and 2.0% in the top
spare cells                       about 3% of cell area, a full set in every
                                  30 um square of rows
throughput                        one sample a cycle into the cluster, one
                                  evicted record a cycle out
sample-to-table latency           9 cycles at most without contention
================================  =============================================

Speed grades
------------

The same RTL, outlines and pins are built at two speed grades. The 1.1 GHz
grade drops into the same chip floorplan as the 1.0 GHz grade, and revision B
stays a metal-only change on either. A grade is a variable of the one flow
(``make GRADE=1100``, built in ``build/grade_1100``): it sets ``clk_core``'s
period for both SDCs through ``CLK_CORE_PERIOD``, and the grade's sign-off
configurations (``agg_bank_1100``, ``agg_cluster_1100`` and their revision B
twins) pass the same variable to sign-off's modes. Its design descriptions
differ from the 1.0 GHz grade's in the clock alone and are written by
``designs/grade.py``.

================================  ==================  ==================
item                              1.0 GHz             1.1 GHz
================================  ==================  ==================
``clk_core``, functional          1,000 ps            909 ps
ingest / watermark / egress       500 / 400 / 450 ps  455 / 365 / 410 ps
bank ports outside the bank       400 ps              365 ps
SRAM power for the drop           3.0 / 0.5 / 0.8 mW  3.3 / 0.55 / 0.88 mW
================================  ==================  ==================

Every port budget keeps its share of the period (ingest 50%, watermark 40%,
egress 45%, bank ports 40%), rounded up to 5 ps, and the SDCs compute it from
the period. The SRAM powers for the drop analysis are the 1.0 GHz estimates
scaled with the clock, and are estimates too. Everything else in the targets
above holds for both grades: uncertainty, corners and derates, the register
port and scan shift, insertion and skew, SLVT share, utilization, channels,
drop, spares, and throughput and latency in cycles of the grade's clock.

Data path
---------

Bank pipeline
~~~~~~~~~~~~~

A sample's path, counted in cycles after ingest accepts its beat:

=====  =====  ===========================================================================
stage  cycle  work
=====  =====  ===========================================================================
T1     1      steer into the bank's command register (top)
T2     2      repeater register in the top strip under the bank
B0     3      bank command queue, registered input
B1     4      set hash, slot decision, SRAM address and enable registered by every table SRAM
B2     5      SRAM read data, tag compare on the four ways with the valid flip-flops and
              scoreboard overrides; hit, way or allocation, or partial, decided and registered
B3     6      way select, scoreboard forwarding, field merge
B4     7      write of both 128-bit words of one way; presence bit set on allocation
=====  =====  ===========================================================================

A sample is in its table at the end of cycle 7, two cycles inside the 9-cycle
promise. A beat whose records go to one bank takes up to four cycles in the steer
stage, which is contention and outside the promise.

Table
~~~~~

An entry is 256 bits in two 128-bit SRAM words at the same address, one in each
SRAM of its way's pair. Way ``w`` uses table SRAMs ``2w`` (low word) and ``2w+1``
(high word). ``WAYS`` is the bank's sizing parameter (planned 4, allowed 2 to 4).

========  =======  ======================================================
word      bits     field
========  =======  ======================================================
low       9:0      local series
low       21:10    bucket
low       31:22    zero
low       63:32    count
low       95:64    min
low       127:96   max
high      63:0     sum
high      95:64    first
high      127:96   last
========  =======  ======================================================

The set is ``series[7:0] ^ reverse(bucket[7:0])`` over the local series, so
consecutive buckets of one series differ in set bit 7, and the 1,024 local series
of one bucket fill 256 sets of four ways with none left over. Valid bits are
``WAYS x 256`` flip-flops beside the pipeline. Freeing an entry costs no SRAM
cycle, and a stale word can never match after the bucket index wraps.

Slot scheduler
~~~~~~~~~~~~~~

The table SRAMs are single-ported, so each cycle is a read (all ways, both words)
or a write (both words of one way). A sample takes the read slot in cycle ``t`` and
the write slot in ``t+3``; an eviction takes a read slot only. A read is issued in
cycle ``t`` only when no write falls in ``t``. Samples and evictions alternate in
priority when both are ready, so neither waits more than two read slots. With
series spread evenly a bank sees 0.25 samples a cycle (0.5 slots) and, during a
drain, 0.25 eviction reads (0.25 slots), 0.75 slots in all.

A read also needs room for what it may produce: a sample is issued only while the
partial FIFO can take every partial that samples already in B1 to B3 may make, and
an eviction only while the record FIFO can take every record in flight.

Forwarding scoreboard
~~~~~~~~~~~~~~~~~~~~~

A read in cycle ``t`` sees every write that landed at the end of ``t-1`` or
earlier. The writes of the samples read in ``t-1`` and ``t-2`` (landing at the end
of ``t+2`` and ``t+1``) are not in its data. The scoreboard holds set, way, key
and merged entry of each write until every read issued before the write landed
has passed B3, which is two entries: the one in B4 and the one that landed in the
previous cycle.

In B2 a read compares its set against the sample in B3 (whose way and key are
decided) and the two scoreboard entries. A matching entry overrides the SRAM's
tag and the valid bit of its way, so two allocations in one set never take the
same way. For the key's own match the newest source wins, and the choice (SRAM
way, B3's result, scoreboard entry) is registered into B3, where the data is taken
from that source.

Merge
~~~~~

Allocation is a merge into an empty entry, in which every field is 0. With the old
entry ``o`` and the sample's value ``v``:

* ``count = o.count + 1``
* ``sum = o.sum + sign_extend(v)``
* ``min = (o.count == 0) ? v : smin(o.min, v)``, and ``max`` alike
* ``first = (o.count == 0) ? v : o.first``
* ``last = v``

In revision B a stale marker (``v == 0x8000_0000``) gates the count increment and
the sum addend (bit 31 and the sign extension), and holds the min, max and first
selects at the old entry's values. Those are the only gates that change.

Partials
~~~~~~~~

A sample leaves as a partial in B2 when its bucket is not live or when every way
of its set is valid for another key. The bank puts the bare sample on ``par_*``,
and the top widens it into an egress record. In revision B the egress buffer
recognizes a widened partial that carries the stale marker: it keeps a flag with
the word, in a bit of the buffer that revision A leaves at 0, and clears count,
sum, min, max and first after its output register.

Eviction walker
~~~~~~~~~~~~~~~

A close carrying the new ``W'`` waits at the head of the command queue until no
sample ahead of it is in B1 to B4 or in the scoreboard. The bank then walks each of
its live buckets below ``W'``, oldest first. For bucket ``b`` it reads the bitmap
of ``b``'s parity row by row (32 rows of 32 bits, row ``series[9:5]``, bit
``series[4:0]``), issues one table read for each set bit in ascending order, and
for a hit sends the record (after forwarding at B3) and clears the valid bit. A set
bit whose read finds no valid entry sends nothing and pulses ``evt_miss``. After
each row the walker clears that row with a full-mask write. At the end of the
bucket it queues the end-of-bucket marker, once every partial that was in the
partial FIFO when the walk started has been taken. The window then becomes ``W'``
and ``W'+1``. Samples behind the close go on during the walk; the live buckets
then are those of the new window whose bitmap parity has no walk pending. A second
close waits at the queue head until the walk ends.

After each core reset, both bitmaps are cleared by 32 full-mask writes before the
bank returns its command credits.

The walk spends a cycle on each bitmap row, empty or not, so the cluster keeps one
record a cycle only while every bank has records in most rows. A bucket whose
series are spread over all banks and rows (the workload and capacity runs) drains
at 1,000 records per 1,000 cycles. A bucket in which each bank holds one run of 64
neighbouring series drained 256 aggregates in 337 cycles in a trial of the bench
outside its twelve runs, because the merge waits for the marker of a bank that
still walks its empty rows. The specification's throughput is met for evenly
spread series only.

Top
~~~

================  ===================================================================
unit              work
================  ===================================================================
ingest            two-entry skid queue at the port. Lateness is judged against W when
                  a beat is accepted and travels with the beat, and a watermark move
                  in the same cycle rides in the same entry, behind the beat
watermark         input register on ``wm_bucket``; each change is judged by the
                  half-range rule against the target, the W that the moves so far
                  set, and backward steps are counted. A move queues one close when
                  the ingest queue has room; moves that waited go together, as a
                  close of two buckets and an initialize when they reach 2,048
                  buckets. At reset release W is loaded from the port and an
                  initialize command goes to every bank before ``s_axis_tready``
                  rises
steer             takes the queue head, sends each record to its bank's command
                  register when that bank has a credit, one record a bank a cycle, in
                  slot order; then sends the entry's close to all four banks at once
repeaters         one register a bank in the strip under the bank (T2)
merge             two-entry head buffer per bank at its record pins; banks 0 and 1
                  share a 2:1 data pre-mux at their common corner, banks 2 and 3 at
                  theirs. Only the four head series IDs go to the pick, which takes the
                  lowest and advances that head in the same cycle. When all four
                  heads are end markers, the partials counted in the lanes at that
                  moment leave first, then the end-of-bucket beat
partial lanes     four-entry FIFO per bank; a lane takes the egress beat only when no
                  aggregate can be picked, round robin among the lanes
egress            64-entry buffer in four 64x64 two-port SRAMs, then the output
                  register at the east edge
registers         request/acknowledge port on ``clk_reg``, a four-phase handshake
                  with held data into ``clk_core``, counters and status in
                  ``clk_core``. The ``clk_core`` side of the handshake keeps its state
                  through a core reset and serves nothing in it
================  ===================================================================

Clocks and resets
-----------------

``clk_core`` enters at the southwest corner and reaches each bank's clock pin at
the middle of its south edge through a balanced trunk in the south strip. The
insertion budget at the slow corner is 300 ps for the trunk, 230 ps inside the bank
and 65 ps of margin under the 595 ps cap. SRAM clock pins are clocked about 30 ps
ahead of the bank's flip-flops, which covers most of their 50 ps hold.

``clk_reg`` serves only the register block. Each level synchronizes its own resets
with two ``DFFASRHQNx1`` flip-flops (asynchronous assertion, synchronous release),
and the logic uses the synchronized reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. ``scan_mode`` holds the synchronized resets
inactive. These twelve flip-flops are the only non-scan flip-flops. The port
outputs ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are registers, so a
reset asserted between edges moves them only at the next edge, and the ingest
queue and the watermark take the core reset one edge after the rest of the top,
so that a beat accepted at that edge lands in the queue before the reset clears
it.

Every SRAM, clock gate and synchronizer is instantiated through a wrapper:
``agg_sram_sp`` (table), ``agg_sram_bitmap``, ``agg_sram_egress``,
``agg_clock_gate`` and ``agg_sync``, ``agg_reset_sync``.

Memories
--------

=========================  =================  ========  ===  =====  ===========================
use                        macro              per bank  top  total  ports
=========================  =================  ========  ===  =====  ===========================
table, 4 ways x 256 sets   fakeram_256x128    8                32     single port
presence bitmaps           fakeregfile_32x46  2                8      one read, one masked write
egress buffer, 64 x 256    fakeregfile_64x64            4    4      one read, one write
=========================  =================  ========  ===  =====  ===========================

The SRAM views are typical only, so their timing carries a 10% derate and every
figure that rests on them is an estimate. Their read data leave 218 ps after the
clock, and every input needs 50 ps of hold. Read data are used only in the cycle
after an enabled read, except in the egress buffer, which relies on the macro
holding its read data until the next read (as its model does).

Size
----

The bank's cell count was taken at the first synthesis (slow corner, 1.0 GHz)
for each allowed value of ``WAYS``:

====  ======  ==========  ===========
WAYS  cells   flip-flops  SLVT share
====  ======  ==========  ===========
2     9,747   3,643       3.7%
3     11,409  4,126       3.4%
4     13,447  4,607       4.0%
====  ======  ==========  ===========

The plan's estimate of 26,000 cells a bank is about twice what the bank needs,
and no allowed value comes nearer to it than 4, so ``WAYS`` stays at 4 (the
planned capacity, 1,024 entries a bank). The top's own logic is 11,444 cells with
5,061 flip-flops. We add no logic to reach the estimates.

Floorplan
---------

Bank
~~~~

The bank's height is set by its SRAM stack, two 84 um table SRAMs over a logic
band, 756 rows of 0.27 um (204.1 um). The width is derived from the netlist for
the 54% utilization target (cells, taps and macros over the core). The first
placement grew the scan netlist's cell area by about 24% (taps, spares, repair),
so the width is ``(1.24 x scan cell area + 11,440 um2) / (0.54 x 204.1 um)``,
which gave 132.2 um and a core of 26,994 um2. That width (132.246 um) is now
fixed, and the bank's and the cluster's pins are placed from the pin lists of
release 1.2 (``flow/agg_bank/pins.txt``, ``flow/agg_cluster/pins.txt``), so that
both speed grades have the released outlines and pins: placed by the rules
below, the 1.1 GHz netlist gave a 132.3 um bank and pins in another order.

Once hold was repaired on extracted wires (Clocks), the routed bank came out with
fewer hold buffers, and its cells and taps grew the 2,528 um2 of scan cells by 18%
rather than 24%, to 2,994 um2. That is 53.5% of the core, inside the 53 to 55%
band that we hold the bank to, so the outline stays. A width derived from the
18% growth would be 131.0 um.

The eight table SRAMs stand in four columns of two. From west to east: column 1
(low words of ways 2 and 3, mirrored so that its pins face east), the west
channel, column 2 (low words of ways 0 and 1, pins facing west), column 3 (high
words of ways 0 and 1, mirrored, pins facing east), the east channel, column 4
(high words of ways 2 and 3). The tag compare and the count, min and max merge sit
in the west channel, the sum, first and last merge in the east channel, and only
the hit and way decision crosses the back-to-back middle pair. The band along the
south edge holds the command queue, the walker with both bitmap SRAMs and the
record and partial FIFOs. All signal pins are on the south edge: ``cmd_*`` on its
west part, ``rec_*`` and ``par_*`` near the middle, and the clock pin at the
middle.

Cluster
~~~~~~~

The four banks stand in a row along the north edge with 10 um channels and 5 um
margins, which takes ``4 x 132.2 + 3 x 10 + 2 x 5 = 569`` um. The four egress
SRAMs (8.36 x 28 um) stand in a column east of bank 3, 5 um from it, and face a
16.5 um channel of rows along the east edge: 14.5 um of rows beyond the SRAMs'
2 um halo, just over the 14 um tap reach. The core is therefore ``569 + 8.36 +
16.5 = 593.9`` um wide. A 2.5:1 outline of that width is 237.6 um of core, 880
rows of 0.27 um, so the strip under the banks is 237.6 - 205.2 - 2 (halo) = 30.3
um of rows. With the pin margins the die is 596.0 x 238.7 um, 2.50:1 and
142,266 um2, under the 143,500 um2 that the specification allows.

The column's foot is level with the banks' south edge, so the strip runs on
under it to the east edge. The SRAMs are stacked by their index from the top
down, which puts SRAM 3, holding bits 192 to 255 of the buffer word and with
them revision B's flag in bit 250, at the foot next to the strip. Neighbours
keep 0.22 um between them, more than the 72 nm that their wide M4 shapes need,
and their origins stay on the banks' 0.192 um grid so that their pins land on
the M4 tracks. There are no rows above the column: no logic needs them, and
their spare sets would stand alone at the far end of the clock tree.

The strip holds the top: ingest at the west end under the ingest pins, each
bank's command repeater under that bank's command pins, the head buffers and the
pick under banks 2 and 3, the beat register east of them, and the register block
by its pins on the south edge. The egress prefetch and output registers stand in
the channel between the SRAMs' pins and the egress pins. Data in the strip flows
west to east only.

The placer leaves the head buffers of all four banks under banks 2 and 3
(their flip-flops centred at x = 364 to 382 um), so bank 0's records cross
about 290 um of strip. The placement stage has a rule for them, off by
default. After the first global placement it finds each bank's head
flip-flops from its ``rec_*`` pins, and the compare as the logic between the
heads and the read selects (236 cells, centred at x = 318 um). Each group
then goes to the mean of its record pins and the compare, weighted by its
247 record and 22 compare wires, and the buffers that the placer had put on
the record nets are removed. The floorplan check finds the same balance point
from the placed cells and holds each group's centre within 15 um of it. We
tried it once through routing:

=============================  ==================  ==================
figure                         rule off            rule on
=============================  ==================  ==================
head centres, x (um)           364, 372, 379, 382  107, 238, 370, 498
bank 0 records, setup, placed  +301.7 ps           +499.0 ps
bank 1 records, setup, placed  +437.2 ps           +609.2 ps
setup WNS, placed              +59.3 ps            +70.3 ps
cells, placed                  16,825              17,958
setup WNS, clock tree          -4.2 ps             +0.9 ps
hold buffers, clock tree       959                 566
global route                   passes              fails
=============================  ==================  ==================

Global routing failed because the read muxes stayed where the placer had
put them, so both entries of every record crossed the strip: 1,354 wires
over 1,242 tracks west of bank 2, and 150% of capacity near (367, 33) um.
Moving the cells that read only one group's heads (269 for bank 0) along
with them left placement at -381.2 ps of setup with 235 failing endpoints.

The netlist explains why the muxes cannot follow. Synthesis has merged each
head's read mux, the pair pre-muxes and the final choice into one AND-OR
tree per beat bit, so there is no ``head_payload`` or pair net to carry
across the strip. Bit 100 of the beat register, for example, reads all eight
entry flip-flops through three cells, and one of them (an OA332) reads entry
0 of bank 1, entry 1 of bank 0 and entry 0 of bank 3 under one-hot selects
from the compare. For banks 2 and 3, 223 OA332 cells each read both entries
of both heads. A head placed away from these trees therefore always sends
both of its entries on, about 2 x 236 wires, and the cheapest place for it in
wiring is beside the trees, where the placer puts it.

We also gave each bank's heads and the cells that read only them a placement
region in the strip, from the centre of its record pins to the compare (x =
88.4 to 317.8 um for bank 0, 230.7 to 317.8 for bank 1, 317.8 to 373.0 for
bank 2 and 317.8 to 515.2 for bank 3), and placed the whole design again
with timing. The placer kept every other cell out of the four regions,
inclusive or suggested alike. The utilization that it reported for the
other cells rose from 12.7% to 28.5%, the wire length from 366,699 to 631,924 um, and legalization failed
on 692 cells. The rule therefore stays off, and the release 1.1 placement is
kept. A real gain needs the head boundary kept in synthesis, so that each
head's read mux stays a 236-bit 2:1 mux beside its flip-flops.

With the rule off, the worst path from the record pins to the heads has
this setup slack at the slow corner. The global route figure comes from a
new global route of the routed stage's placement, and the ECO figure from
its extracted wires.

=================================  ============  ============
stage                              bank 0        bank 1
=================================  ============  ============
placement                          +301.7 ps     +437.2 ps
clock tree                         +293.5 ps     +413.2 ps
global route, estimated            +82.1 ps      +268.7 ps
ECO, extracted                     +149.3 ps     +267.2 ps
=================================  ============  ============

Of the 3,083 hold buffers (named ``hold*``) after the ECO, 1,028 stand on
nets from bank 2's outputs, whose heads lie beside its record pins, and 24
on those of banks 0 and 1. After the clock tree it was 32 of 960, all on
bank 2's.

The south pins (the register port, ``clk_reg``, ``rst_reg_n``, ``clk_core``,
``rst_core_n``, ``wm_bucket`` and all scan pins) keep the places that release
1.0 gave them, measured from the southwest corner, because the chip's clusters
connect to them there. The 291 ingest pins stand on the west edge within the
strip on M4 and M6, 51% of what the window holds at the minimum spacing of two
tracks (on M4 alone it would be 95% of 30.5 um). The 259 egress pins stand on
the east edge over the column's height, from 33.4 to 146.3 um.

The strip's busiest cut at global route lies at x = 315.8 um, under the west
part of bank 2, where the head buffers sit. It carries 991 wires (M2 301, M4
427, M6 263) on 2,084 tracks of the strip's height, 48% of them; with the
router's reserve beside the supply straps and local wiring its usage is 87%
(M2 83%, M4 88%, M6 92%). No gcell edge there or elsewhere exceeds its track
count, and 125 edges of the die exceed the adjusted capacity (``make
pnr-cluster-cuts``). Release 1.0's 42.8 um strip carried 1,011 wires at its
busiest cut on 2,862 tracks (75% usage). The plan's estimate of about 500
signals was for the corner of banks 0 and 1 and for fewer wires; the cut that
binds carries the heads' local wiring too.

Clocks
------

The insertion budget of ``clk_core`` at the slow corner is 300 ps for the trunk
from the southwest pin to the middle of each bank's south edge, 230 ps inside the
bank, and 65 ps of margin under the 595 ps cap. The east bank's pin is about 500
um from the clock pin. The skew budget of 100 ps covers all sinks of the four
banks and the top, SRAM clock pins included.

The tree is built of SLVT buffers. In RVT each of the bank's five levels took 45
to 65 ps at the slow corner, which alone used more than the bank's share; SLVT
buffers bring the bank's own tree to about 215 ps and cost a few hundred cells
(the SLVT share stays at a few percent). The tree builder may take BUFx4f to
BUFx24, so that a leaf with few sinks or short wires takes a small buffer: the
bank's leaves are 149 BUFx6f and 35 BUFx4f where release 1.1 had 145 BUFx8.
With the slew limit and the bank pin chains below, release 1.2's flat cluster
had 511.7 ps of insertion at the slow corner with 82.0 ps of skew over every
sink, SRAM clock pins included, 401.8 ps with 61.1 ps at the typical corner and
343.9 ps with 51.0 ps at the fast corner (``make pnr-clock-check``, the same in
func and scan mode). At commit 8d7b3bc the 1.0 GHz cluster has 474.1 ps with
89.7 ps at the slow corner and the 1.1 GHz cluster 516.1 ps with 90.9 ps, and
the bank pins see the clock at 251.5 to 266.3 ps and 297.8 to 315.1 ps.
Release 1.1's tree had 491.6 ps with 84.9 ps at the slow corner. The layout
aims at about 90 ps, so that the ECO stages cannot use up the rest of the 100
ps.

Both levels' constraints limit the slew at every pin of the clock trees to 62
ps (``set_max_transition -clock_path``). The tree builder aims at it, every edit
after the tree keeps the nets that it touches under 95% of it on estimated
wires, and sign-off's electrical check judges it at every corner. Long tree
wires route slower than their estimate (the 1.0 GHz bank's
``clknet_3_2_0_clk_core``, 81 um of M5 to two leaf buffers, read 59.1 ps
estimated and 65.4 ps routed), so two edits follow. At the end of the tree
stage, a tree net over 90% of the limit on estimated wires is routed at twice
the spacing on the clock layers. In the ECO stage the tree nets over 95% of the
limit are read once on the routed stage's extraction, before any edit. A tree
buffer among a net's pins over that aim moves halfway towards the net's driver,
so that the two nets share the long wire, where the moved buffer's own net
stays under 80% of the limit on estimated wires, the aim of a spare flop's long
leaf wire; where no move stands, the net's driver takes the next larger tree
buffer while one is left. Moves come first because a larger buffer shifts its
whole subtree: sizing the 1.0 GHz trunk's BUFx12f up to BUFx24 put the bank
pins 24.1 ps apart (run record *1.1 GHz speed grade*, step 11). Sign-off's
own clock check judges register and macro clock pins against 60 ps at the
typical corner, so the limit is set where a tree that meets it at the slow
corner stays under 60 ps at typical. Read flat on release 1.1's tree, a tree
pin's slew at the slow corner was 1.050 to 1.527 times its slew at typical
(median 1.363, over 25,459 pins). The lowest ratios are at the inputs of large
buffers at the end of long wires, whose RC does not change with the corner. A
pin at the limit at the slow corner therefore reads at most 1/1.050 of it at
typical, and 60 ps at typical allows 63.0 ps. We take 62 ps, which holds every
tree pin under 59.1 ps at typical. On the rebuilt tree the ratio is 1.058 or
more (1.072 at the sinks). The 1.1 GHz grade's tree gives the same bound: read
flat by ``make GRADE=1100 pnr-clock-slew-ratio`` on the layout of ``make
signoff-1100`` at commit d5f54f0, its ratio is 1.058 or more over 27,006 tree
pins (median 1.387), so a pin at 62 ps at the slow corner reads at most 58.6
ps at typical, and the grade keeps the 62 ps limit. The clock check judges every tree pin against the
limit at the slow, typical and fast corners in both modes, and the sinks
against 60 ps at typical. At typical it also reports the power of the tree's
buffers and gates with the clocks' own activity, 12.630 mW over 1,434 cells
(release 1.1's tree drew 13.214 mW over 1,362).

==========  ==========================  ==========================
corner      worst tree pin, 1.1         worst tree pin, rebuilt
==========  ==========================  ==========================
slow        69.5 ps (bank buffer)       57.6 ps (bank spare flop)
typical     65.7 ps (bank buffer)       53.9 ps (bank spare flop)
fast        66.5 ps (bank buffer)       53.3 ps (bank spare flop)
==========  ==========================  ==========================

On the 2.5:1 outline the top's tree reaches its flip-flops later than the
banks' flip-flops, because its gated branches at the merge and in the channel
lie deeper than the bank views allow for. In release 1.1 one BUFx12f ahead of
each bank clock pin held the skew at 84.9 ps, but left the banks' flip-flops
20 to 35 ps ahead of the merge heads that capture their record streams at the
slow corner, and the short paths from the banks' record outputs to the heads
took 1,040 of the cluster's 3,083 hold buffers. Each bank clock pin now takes a
chain of one to three buffers, after the tree is built, aimed at the mean
arrival of the bank's own heads. The pin's target is the heads' mean arrival
less the bank's mean flip-flop insertion from its pin (188 ps at the slow
corner, as the clock check measured it), plus a lag per bank. Bank 2's record
pins stand over its heads and its records take short wires, so it aims 10 ps
after them; with it on their mean, 344 hold buffers stood behind it. Bank 0's
records cross about 290 um of strip, so it aims 15 ps ahead. Release 1.1's
bank output chains held 1,040 hold buffers (``make pnr-clock-hold``).

The tree stage aims the chains on estimated wires, and routing moves the pins
unequally. A bank's own sinks, from its earliest SRAM clock pin to its latest
flip-flop, spread over about 75 ps at the slow corner, so the routed pins may
stand at most 20 ps apart, which leaves 5 ps of the skew budget in hand. The
ECO stage reads the pins on the routed extraction, and where they stand further
apart, the chain of each bank more than 20 ps ahead of the latest pin takes a
slower threshold voltage, which keeps its footprint and its wires. On the 1.1
GHz cluster the routed pins stood 23.8 ps apart, and bank 0's BUFx4f went from
SLVT to RVT, 8.7 ps later; the 1.0 GHz pins stood 15.5 ps apart and kept their
chains. Routed, the banks' flip-flops run from 2.9 ps after their heads (bank
3) to 10.1 ps ahead of them (bank 1) at 1.0 GHz, and from 8.8 ps (bank 2) to
31.2 ps (bank 0) ahead of them at 1.1 GHz, at the slow corner (clock check).

The SRAMs need 50 ps of hold on every input. Each SRAM clock pin gets a buffer of
its own, tapped from the tree net whose arrival lands nearest 30 ps ahead of the
mean flip-flop arrival, among tree buffers within 40 um of the pin that carry the
same free-running clock. The launching flip-flop's clock-to-output (about 20 ps
at the fast corner) plus that lead covers most of the 50 ps and the 10 ps hold
uncertainty, so only the shortest paths need hold buffers. The write path gives
the lead up from a full cycle. Not every pin finds such a tap, and on the routed
bank the SRAM pins run 0 to 35 ps ahead of the flip-flops (Clock tree and hold
closure, in the run records). A tap must also keep the tapped net under the
slew aim, so on the rebuilt bank six of the eight table SRAMs keep their leaf,
and the bank's SRAM pins run 19 ps ahead of its flip-flops on average at the
slow corner (473.1 against 491.9 ps, flat). The lead is counted in the skew
over every sink.

The tree builder put the cluster's egress SRAMs on the banks' macro tree, which
clocked the column about 60 ps ahead of the flip-flops that write it and took
that much from the setup of the buffer's write data, where revision B's flag
path ends. Their clock pins are left out of the tree, and each SRAM then takes a
leaf buffer of its own (BUFx6f to BUFx16f, for two 25 fF pins) beside its pins,
fed from the tree net within 100 um that brings it nearest to 10 ps ahead of the
top's mean arrival. Of the sizes within 2 ps of the nearest arrival the smallest
is taken, as for the bank's SRAM leaves and the bank pin chains. Where no tap
keeps its net under the slew aim with the leaf's load, the tap's driver may
take a larger size. SRAMs 0 and 1 run 20.5 to 22.3 ps ahead of the top's mean
at the slow corner, and SRAMs 2 and 3 2.4 to 4.8 ps after it, so their write
data has that much less hold margin and more setup than planned.

The tree builder balances its tree against the data paths. On the 1.0 GHz
cluster that tree took BUFx24 on its upper levels, 33 ps a level at the
trunk's loads against 25 ps for a BUFx12f, and reached the bank clock pins at
up to 320 ps on estimated wires, past the trunk's 300 ps; the heads came later
still, the pin chains that wait for them parted the routed bank pins by 26.7
ps, and the flat skew read 101.7 ps at commit 7f33e1c. Where the first tree
reaches a bank pin after the trunk's share, the tree is built again without
regard to the data paths, and the tree that reaches the bank pins earlier is
kept. On the 1.0 GHz cluster the tree built again reaches them by 264.8 ps,
and in the sign-off run of commit 9290a4a the routed bank pins lie 11.7 ps
apart and the flat skew is 86.9 ps. The 1.1 GHz grade's first tree reaches
them by 248.1 ps and stays, since built without the data paths it reached them
at up to 304.8 ps (tools notes, *Clock tree without the data paths*).

The flow gives the trunk from the clock pin to the four bank clock pins a rule
of double width and double spacing. The router writes such wires at the
layer's least width and without the rule's spacing (its warning DRT-9973, in
every cluster route log of release 1.3), so the trunk is routed as any other
clock net, and the rule is open: a rule of double spacing alone, which the
router keeps, gave the 1.0 GHz cluster 92.4 ps of skew but put a clock net of
the 1.1 GHz cluster at 136.7 ps after routing (run record *1.1 GHz speed
grade*). Two earlier trials of the rule failed setup on the register block's
counters while their step registers stood 300 um away; with the step registers
beside their counters the rule gained routed setup and skew.

Hold is repaired three times, each time with the margin added to the hold
uncertainty and the repair aimed just below zero, because given a margin of
zero or more the repair also pads every endpoint that meets hold narrowly (at
the cluster's global route 22 endpoints under 5 ps once took 1,063 buffers).
Before routing, at the tree and at global route, the margin is 5 ps, the amount
by which sign-off reads hold below the flow. After detailed routing, an ECO stage on the
extracted wires of each level repairs every endpoint under 10 ps: 3.6 ps for the
gap to sign-off, and about 5 ps by which a path reads worse in flat timing of the
cluster than at its own level. In the cluster, paths from input ports take 10 ps
more, because flat timing counts their budgets from the mean arrival over the
banks' flip-flops too; on the 2.5:1 outline the ingest registers missed hold by
3.8 ps flat without it. The cluster's ECO also repairs setup to 30 ps, the
margin that the recovery keeps (see Recovery), and its hold repair may not take
a path under that margin: at 909 ps the ingest ports' hold margin had put
delay on ``s_axis_tvalid``'s net and taken its paths from +88.7 to +6.9 ps.
The repair judges the wires that it changes by estimate. Where the extraction
after its routing still reads setup under the margin, a second round repairs on
that extraction and routes what it changed: on the 1.1 GHz cluster the worst
path read +36.4 ps in the repair and +23.6 ps routed, and one resized cell took
it over the margin.
Release 1.2's ECO judged setup with its late derates 5% above the
constraints', because the flow's extraction then read long nets lighter than
sign-off's. Since release 1.3 every routed stage extracts with sign-off's own
extractor, rules and cut resistances (run record *Extraction against
sign-off*), and the derates are the constraints' own. A direct scan connection (``QN`` to ``SI``) on one leaf meets
hold by about 18 ps before routing, so it takes no buffer.

Paths that revision B lengthens with spare gates are repaired with more in
hand, since revision B can resize nothing: the bank's forwarding paths into
the merge's ``b4_data`` registers to 125 ps (revision B adds up to 120 ps with
release 1.3's mapping) and
the top's late counter to 65 ps (revision B's late flag loads
``late_step[0]``). The margin is uncertainty on those registers' clock pins
for the ECO's setup repair (``flow(eco_patch_paths)``).

Recovery
--------

A recovery stage after the ECO gives back what repair spent where a path does
not need it. On the routed database it swaps SLVT cells to LVT, then LVT and
SLVT to RVT, and then downsizes, one cell at a time. A change is kept when the
cell's pins keep the level's setup margin (30 ps at both levels, with 2 ps in
hand), the level's worst setup slack does not fall under the lesser of that
margin and its slack before the stage, and hold at the cell's pins stays met
with the ECO's hold margins applied. Resized cells are
legalized with every other cell locked and their nets routed again, and where
the new wires cost setup, changed cells on the late paths take their first
threshold back. Slew and load are repaired after the swaps with 10% of their
limits in hand, because downsizing once left an INVx1 driving 47 loads (487
ps of slew at sign-off against 320 ps), and hold after that.

The margin is 30 ps at both grades (3% of 1,000 ps, 3.3% of 909 ps). It no
longer has to cover the extraction: with sign-off's extractor in the flow, the
recovered levels' worst setup in the flow and at sign-off differed by 0.1 to
1.3 ps on all four levels of both grades (runs of commit d5f54f0, run record
*1.1 GHz speed grade*). What it covers is what comes after the recovery.
Revision B loads nets beyond its patch paths, which have margins of their own
(below): on release 1.2 it took at most 1.8 ps from any path that revision A
had left under 60 ps, but up to 43.4 ps (bank) from paths with more slack,
which a recovery may bring down to its margin. Flat timing of the 1.1 GHz
cluster read setup as the levels do (+30.7 ps). With a margin of 30 ps the
revision B levels of both grades keep positive setup in the flow (run record
*1.1 GHz speed grade*), and with no extraction to cover, the 909 ps grade needs
no more than the 1,000 ps grade.

Clock tree cells, spares, macros and cells on paths from input ports and to
output ports are left alone, because the level above relies on a block's port
paths being faster than their budgets (with them recovered, ``scan_en`` into
the banks missed setup by 137.4 ps in the cluster's ECO). So are the fan-in
cones of revision B's spare groups and of the registers that the ECO repaired
with more in hand, since revision B needs that slack. At the cluster the
stage takes the SLVT share from 12.8% to 4.8% of the cells and at the bank
from 4.1% to 4.0% (stage reports of release 1.2).

Port budgets
------------

================  =======  ==========================================================
port              budget   inside the cluster
================  =======  ==========================================================
``s_axis_*`` in   500 ps   470 ps, less setup, for the port buffer and at most three
                           gates into the skid registers at the west end
``wm_bucket`` in  400 ps   one input register beside the ingest logic
``m_axis_*`` out  450 ps   520 ps from the output register at the east edge
``reg_*``         4.0 ns   input and output registers on ``clk_reg``
================  =======  ==========================================================

Every bank port is a register on both sides. The bank keeps 600 ps of the cycle
and the top 400 ps, which covers the top's repeater or head-buffer register and up
to 100 um of strip wire.

At 1.1 GHz the shares stay (see Speed grades): the cluster has 424 ps, less
setup, behind the ingest pins and 469 ps from the egress output register, and
a bank port splits the 909 ps cycle into 544 ps in the bank and 365 ps in the
top.

Power
-----

Banks have M1 rails, M5 straps that cross the SRAMs' M4 supply stripes, and M6
straps as their supply pins. The cluster puts M7 straps over everything, joined
to the banks' M6 pins, and the M7 straps are its supply pins. The 3% static drop
is shared out as 1.0% (6.3 mV at 0.63 V) inside a bank and 2.0% (12.6 mV) in the
top, because the two drops add. SRAM power for the analysis is 3.0 mW for each
256x128, 0.5 mW for each 32x46 and 0.8 mW for each 64x64, so the SRAMs of one
bank draw 25 mW and those of the cluster 103.2 mW.

Spare cells
-----------

Revision B's changes were written as RTL patches and synthesized with the first
netlists. The bank needs a 32-bit constant compare and five gates on the merge's
count, sum, min, max and first controls; the top needs the same compare on the
partial widening, a sticky flip-flop in ``clk_core``, a ``clk_reg`` flip-flop for
bit 24 of the register port's held write data, and the read and clear paths of
STATUS bit 24.

A spare set holds a scan flip-flop (two in the bank), two NAND2, two NOR2, two
AOI22, an OAI22, an XNOR2, an inverter and a buffer, with a tie cell for their
inputs. The top's sets lost their second flip-flop when the hold buffers went
and the sets that coverage needs came to 3.57% of its smaller cell area. In
the bank one flip-flop a set was tried for power (a spare flip-flop on the
free-running clock draws about 0.8 uW at the workload) and moved revision B's
sum path 231.8 ps short of setup. One set
stands on every tile of a grid that holds rows (24 um in the bank, 26 um in the
top), packed into three abutting rows (about 2.4 by 0.8 um) and fixed, so two
neighbouring sets are at most 24 or 26 um apart and every 30 um square of rows
holds a whole set. The top's 30.3 um strip takes two rows of tiles and its east
channel one column. Extra sets stand where the revision B patches need gates:
five beside the B3 sample value registers for the stale compare and four at the
merge in the bank; in the top, six at the output register's bits 100 to 129,
whose sum bits revision B clears and whose flag clones take the sets'
flip-flops, and three at the beat register's last and kind bits, which its
stale compare of 34 bits reads. Two more sets stand by the register block
with their flip-flops on ``clk_reg``, so that a later change of the register
block has spare flip-flops on its leaves and on chain 20. Where that leaves the
share under 3% of the logic expected at the end, the busiest tiles take one
more set each. The routed bank holds 49 sets (3.4% of its cell area) and the top
69, eight of them in the busiest tiles (3.4%). The top's spare flip-flops stay out of placement repair, which once
sized one up where its scan link was long.

Spare gate inputs are tied low. Spare flip-flops take the free-running clock
ahead of any clock gate and the scan enable, and join the scan chains when the
chains are stitched. The tree builder gives a spare flip-flop that stands far
from the design's flip-flops a leaf of its own, so after the tree is built each
such flip-flop moves onto a leaf that also clocks design flip-flops, the nearest
one that stays under 80% of the clock slew limit with it on estimated wires,
and where none of the six nearest does, the leaf's driver is sized up. The
wire to a spare flop is often long, and sign-off read one such pin of the bank
at 68.0 ps at typical where the flow's extraction gave 56.1 ps under the
earlier 95% aim.

Scan
----

Every flip-flop is a scan flip-flop except the twelve reset-synchronizer
flip-flops. Synthesis maps flip-flops to ``DFFHQN*``, which are swapped for
``SDFH*`` after the floorplan and stitched after the first global placement, in
the order of the clock leaves that they will hang from. The bank has four
chains on ``clk_core``. The top has four chains on ``clk_core``
(``scan_in[19:16]``) and one on ``clk_reg`` (``scan_in[20]``), and the bank
chains pass through as chains 0 to 15. No chain mixes clock domains or ends on a
synchronizer's first stage.

The tree does not exist yet when we stitch the chains, so the stitch has to
predict the leaf that each flip-flop will join. It follows the flip-flop's clock
net back through buffers and inverters to a clock gate or the clock port, and
calls that net the flip-flop's gate net. The tree builder makes a subtree for
every gate net and clusters the net's sinks by location, about 30 to a leaf
buffer. We therefore take the flip-flops of one gate net along a Hilbert curve
over the bounding box of all the net's sinks, so that about 30 neighbours on the
curve mostly share a leaf and the next leaf along the curve lies beside it. The
placer mixes flip-flops of different gate nets, and in the bank a chain stitched
by location crossed from one gate net to another on 1,820 of the 4,699 shift
paths, where in leaf order 30 cross. Where the curve steps more than 20 um
(``flow(scan_jump)``) the order is cut into runs, and the runs of one clock are
joined nearest end first. A sparse net needs this: the top's free-running clock
also reaches the spare flip-flops in the egress channel, and its curve jumps
between the strip and the channel. Spare flip-flops hang from the free-running
clock, so they join its runs by location. The chains are then cut from that
order in equal counts, so they keep their lengths and ports. The direction of a
hop between two leaves is not chosen by arrival, because no arrival is known
before the tree.

``make pnr-bank-scan pnr-cluster-scan`` measures the result after the tree and
after the ECO. With this order 80.1% of the bank's shift paths and 77.6% of
the top's launch and capture on one leaf, against 39.1% and 31.5% with chains
stitched by location, and the hold buffers on shift paths fell from 943 to 47
in the bank and from 1,471 to 102 in the top (run record *Scan chains in leaf
order*).

The flow's constraints leave ``scan_en`` free, so that shift paths are timed and
get hold repair, and hold ``scan_mode`` at 0 as func mode does. ``scan_mode`` only
holds the resets off, and left free it joins ``clk_core``'s input timing to the
``clk_reg`` registers through the register port's reset, a path that neither mode
has. The sign-off modes fix both pins by case analysis.
