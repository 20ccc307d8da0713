Elderberry-AGG interface
========================

Elderberry-AGG takes monitoring samples on an AXI4-Stream, keeps one running
aggregate per series and time bucket, and sends the aggregates of a bucket out in
ascending series order on a second AXI4-Stream once the chip's watermark has
passed that bucket. This page gives everything that can be seen at the ports of
the cluster (``agg_cluster``) and of the bank partition (``agg_bank``), in enough
detail to verify the design from it.

All ports except the register port and ``rst_reg_n`` belong to ``clk_core``. The
register port belongs to ``clk_reg``, which is asynchronous to ``clk_core``.

Cluster ports
-------------

=================  =====  =====  =========================================================
port               dir    width  use
=================  =====  =====  =========================================================
clk_core           in     1      core clock, 1.0 GHz
rst_core_n         in     1      core reset, active low, asynchronous assertion
clk_reg            in     1      register clock, 100 MHz
rst_reg_n          in     1      register-port reset, active low, asynchronous assertion
s_axis_tvalid      in     1      ingest beat valid
s_axis_tready      out    1      ingest beat accepted when high with ``s_axis_tvalid``
s_axis_tdata       in     256    four sample records
s_axis_tkeep       in     32     byte enables, eight for each record slot
s_axis_tlast       in     1      not used
m_axis_tvalid      out    1      egress beat valid
m_axis_tready      in     1      egress beat taken when high with ``m_axis_tvalid``
m_axis_tdata       out    256    one egress record
m_axis_tlast       out    1      high on the end-of-bucket beat
wm_bucket          in     12     watermark bucket index from the time controller
reg_req            in     1      register request
reg_we             in     1      1 for a write
reg_addr           in     12     byte address
reg_wdata          in     32     write data
reg_ack            out    1      one-cycle acknowledge
reg_rdata          out    32     read data, valid with ``reg_ack``
scan_en            in     1      scan shift enable
scan_mode          in     1      scan mode, holds the synchronized resets inactive
scan_in            in     21     scan chain inputs
scan_out           out    21     scan chain outputs
=================  =====  =====  =========================================================

Scan chains 0 to 15 run through the banks (bank ``k`` owns chains ``4k`` to
``4k+3``), chains 16 to 19 through the top's ``clk_core`` registers, and chain 20
through the ``clk_reg`` registers. Every flip-flop is on a chain except the twelve
reset-synchronizer flip-flops.

Ingest
------

A beat carries four 64-bit records, record ``i`` in ``s_axis_tdata[64i+63:64i]``.

============  ========  ============================================
bits          field     meaning
============  ========  ============================================
63:56         reserved  ignored
55:44         series    series ID, 0 to 4,095
43:32         bucket    time bucket index, modulo 4,096
31:0          value     signed sample value
============  ========  ============================================

A record slot is used when all eight of its ``s_axis_tkeep`` bits are set. A slot
with any keep bit clear is ignored, and a beat with no used slot is accepted and
dropped. Records of one beat are processed in slot order, 0 first, so several
records of one key in one beat update ``first`` and ``last`` in that order. The
bank of a record is ``series[1:0]``.

Lateness is judged against the watermark ``W`` in force in the cycle where the beat
is accepted. With ``d = (W - bucket) mod 4096``, a record is late when ``1 <= d <=
2047``. A late record is dropped and counted in ``LATE_COUNT``. Every other used
record counts in ``SAMPLE_COUNT`` and goes to its bank. A record is counted, and a
late one sets the late-sample flag, when it leaves the two-entry ingest queue, not
when its beat is accepted.

A bank keeps aggregates only for its live buckets, ``W`` and ``W+1`` (modulo 4,096).
A record for a bucket that is not late and not live (``2 <= (bucket - W) mod 4096 <=
2048``), or one that meets a set whose ways all hold other keys, leaves at once as a
one-sample partial (kind 1 below). While a bank walks a bucket after a watermark
move, only the buckets of the new window whose bitmap has no walk pending are live,
so after a move of one, samples for ``W+1`` still aggregate and samples for ``W+2``
leave as partials until the walk ends.

Watermark
---------

``wm_bucket`` is sampled in every cycle. A new value ``V`` is a forward move when
``1 <= (V - W) mod 4096 <= 2047``, and ``W`` then becomes ``V``. Any other change,
including a change back to ``W`` itself, is a backward step: it is ignored and
counted once in ``BACKSTEP_COUNT``. Every
forward move closes all buckets below the new ``W``. Each bank walks those of its
live buckets, oldest first, and the cluster sends their aggregates and one
end-of-bucket beat for each closed bucket. A jump of several buckets closes
at most the two live buckets, because no other bucket holds aggregates.

A sample accepted in the same cycle as ``wm_bucket`` changes, or in any earlier
cycle, is judged against the old ``W`` and is in the table before the walk of its
bucket starts, however long it has waited in the cluster's queues. So the time
controller may move the watermark in the cycle after the last sample of a bucket
has been accepted. The cluster itself guarantees that a sample is written to its
table no later than 9 cycles after acceptance when there is no contention, which is
the wait that the time controller applies. A move is taken in the first cycle after
``wm_bucket`` changes in which the ingest queue has room, and judges beats from the
next cycle on.

A change that comes while a move waits is judged against the ``W`` that the waiting
move sets, so ``W`` and ``BACKSTEP_COUNT`` are those of the changes taken one by
one. Moves that wait are taken together, once the queue has room, as one move to
the last of them. No beat is accepted while a move waits, so such a merged move is a
jump that closes the buckets that were live before it, W and W+1 when it moves
two buckets or more, and no bucket of the windows in between. This holds however far
the waiting moves go together, beyond 2,047 buckets too.

When the core reset ends, ``W`` is loaded from ``wm_bucket`` without closing any
bucket, the banks' windows are set to ``W`` and ``W+1``, and only then does
``s_axis_tready`` rise.

Egress
------

Each beat carries one record. ``m_axis_tdata`` holds:

=========  ======  ======================================================
bits       field   meaning
=========  ======  ======================================================
31:0       min     smallest value (signed)
63:32      max     largest value (signed)
127:64     sum     64-bit signed sum of the values
159:128    first   value of the earliest sample
191:160    last    value of the latest sample
223:192    count   number of samples
235:224    bucket  bucket index
247:236    series  series ID
249:248    kind    0 aggregate, 1 one-sample partial, 2 end of bucket
255:250    zero
=========  ======  ======================================================

A partial carries ``count = 1``, ``min = max = first = last = value`` and the value
sign-extended as ``sum``. An end-of-bucket beat carries only ``bucket`` and
``kind = 2``; its other fields are zero and it is the only beat with
``m_axis_tlast`` high.

The aggregates of a closed bucket leave in ascending series ID, followed by its
end-of-bucket beat. Before the first end-of-bucket beat of a watermark move, every
partial that was produced by a sample accepted before that move has left. Partials of a
bucket may leave before or after the aggregates of that bucket. A partial takes a
beat only in a cycle where no aggregate can be sent, so above the table's capacity
partials and aggregates share the one beat. Buckets close in the order of the
watermark moves, and a bucket's end-of-bucket beat precedes every aggregate of a
later bucket.

Every accepted sample appears exactly once on egress, either folded into one
aggregate of its (series, bucket) or as a partial, unless the core reset is
asserted before it leaves.

Register port
-------------

A transfer starts in the first ``clk_reg`` cycle where ``reg_req`` is high and no
earlier transfer is pending. The requester holds ``reg_req`` high, with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, until the cycle where ``reg_ack`` is high. A
request in the cycle after ``reg_ack`` starts the next transfer. ``reg_ack`` is high
for exactly one cycle, between 4 and 12 ``clk_reg`` cycles after the start when
``clk_core`` runs, with ``reg_rdata`` valid in that cycle (zero after a write).

The core serves each transfer once, in one ``clk_core`` cycle, and holds what the
serve read until the transfer ends. A transfer that the core served before a core
reset is answered with the values of that serve, during the reset if the reset
lasts long enough. One that it has not served when its logic goes into reset waits,
and is served and answered after that reset ends, so that a read returns the
cleared values.

Addresses are byte addresses of 32-bit registers. Unlisted addresses read 0 and
ignore writes. Bits 1:0 of the address are ignored.

=======  ==============  ====  ====================================================
address  name            type  content
=======  ==============  ====  ====================================================
0x000    ID              RO    0x4147_0001
0x004    STATUS          RO    [11:0] current W, [16] ingest open: 1 from the
                                end of the core reset's initialization until the
                                next core reset, [24] reserved (reads 0;
                                late-sample flag in revision B), other bits 0
0x008    CONTROL         WO    reads 0; write 1 to bit 0 to clear every counter;
                                other bits, bit 24 among them, are ignored
0x00C    LATE_CLEAR      WO    reads 0; reserved in revision A, where writes are
                                ignored; in revision B a write of any value clears
                                the late-sample flag
0x010    SAMPLE_COUNT    RO    used records that were not late
0x014    LATE_COUNT      RO    late records dropped
0x018    BACKSTEP_COUNT  RO    backward watermark steps
0x01C    PARTIAL_COUNT   RO    partials produced by the banks
0x020    MISS_COUNT      RO    presence bits whose table lookup found no entry
0x024    RECORD_COUNT    RO    aggregates sent on egress
0x028    CLOSE_COUNT     RO    end-of-bucket beats sent on egress
0x02C    FULL_COUNT      RO    samples for a live bucket that met a full set and
                                left as partials
=======  ==============  ====  ====================================================

Counters are 32 bits wide and wrap. A read returns the value in the ``clk_core``
cycle where the request is served. When a clear meets an event in the same cycle,
the event counts after the clear, so the counter then reads 1 (or the number of
events of that cycle).

Resets
------

Each clock domain has its own reset. Each reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain, and the logic behind
it is reset synchronously.

``rst_core_n`` must be held low for at least 8 ``clk_core`` cycles. It clears the
ingest queues, the watermark, the bank tables (their valid bits), the merge,
the egress buffer and the counters. ``s_axis_tready`` and ``m_axis_tvalid``
change only at rising edges of ``clk_core``. They fall at the first edge after
``rst_core_n`` falls, and stay low while it is asserted, and after its release
until the banks have cleared their presence bitmaps (32 cycles) and taken the first
watermark. At that first edge, a beat that meets ``s_axis_tready`` still high is
accepted into the ingest queue, whose reset starts one edge later and then clears
it with every other sample in the cluster, and a beat taken on ``m_axis_*`` has
left. Ingest opens no later than 64 ``clk_core`` cycles after the release. A register transfer
that the core served before the reset is answered with the values of that serve;
one that it had not served, or that arrives meanwhile, is served once the core is
out of reset, and a read then returns the cleared values.

``rst_reg_n`` must be held low for at least 4 ``clk_reg`` cycles. It clears only
the register port. ``reg_ack`` changes only at rising edges of ``clk_reg``: it
falls at the first edge after ``rst_reg_n`` falls and stays low while the reset is
asserted. An acknowledge that is high at that first edge answers its transfer, with
``reg_rdata`` valid; a transfer that was pending and not answered is dropped, with
a pending write either done in full or not at all. Ingest,
egress and the counters are not affected. A request that is high in the first
cycle after the release, or that was held across the reset, starts a new transfer.

Asserting both resets together has both effects.

Revision B
----------

Revision B makes two changes that are visible here.

* A sample whose value is 0x8000_0000 (the stale marker) updates only ``last`` of
  its aggregate. On a new aggregate it leaves ``count``, ``sum``, ``min``, ``max``
  and ``first`` at 0. A stale partial carries ``count = 0``, ``sum = 0`` and zero
  ``min``, ``max`` and ``first``, with the marker as ``last``. A host ignores
  ``min``, ``max`` and ``first`` of a record whose count is 0.
* STATUS bit 24 is a sticky late-sample flag. Every late record sets it, and the
  core reset clears it (the register reset does not). A write of any value to
  LATE_CLEAR (0x00C) also clears it, in the ``clk_core`` cycle that serves the
  write, which is the cycle in which a read samples its register. A late record
  counted in that same cycle leaves the flag set, as it would count 1 after a
  counter clear. Writes to CONTROL never change the flag.

The clear has its own address because revision B is a metal-only change of
revision A, whose register port keeps the write address and the write flag but
only bit 0 of the write data.

Bank partition ports
--------------------

The bank is placed four times, as ``u_bank0`` to ``u_bank3``. All its ports belong
to ``clk_core``. Series numbers at these ports are local (``series[11:2]``).

=============  =====  =====  ================================================================
port           dir    width  use
=============  =====  =====  ================================================================
clk_core       in     1      core clock
rst_core_n     in     1      core reset, synchronized inside the bank
cmd_valid      in     1      command valid, one per cycle at most
cmd_kind       in     2      0 sample, 1 close, 2 initialize
cmd_series     in     10     local series of a sample
cmd_bucket     in     12     bucket of a sample, or the new W of a close or initialize
cmd_value      in     32     value of a sample
cmd_credit     out    1      one command-queue entry freed
rec_valid      out    1      evicted record or end-of-bucket marker valid
rec_ready      in     1      record taken when high with ``rec_valid``
rec_end        out    1      the record is an end-of-bucket marker
rec_series     out    10     local series
rec_bucket     out    12     bucket
rec_count      out    32     aggregate fields as on egress
rec_min        out    32
rec_max        out    32
rec_sum        out    64
rec_first      out    32
rec_last       out    32
par_valid      out    1      partial valid
par_ready      in     1      partial taken when high with ``par_valid``
par_series     out    10     local series of the sample
par_bucket     out    12     bucket of the sample
par_value      out    32     value of the sample
evt_full       out    1      a sample met a full set
evt_miss       out    1      a presence bit found no table entry
scan_en        in     1      scan shift enable
scan_mode      in     1      scan mode
scan_in        in     4      scan chain inputs
scan_out       out    4      scan chain outputs
=============  =====  =====  ================================================================

The command port is credit based. The bank's command queue has 8 entries, and
after each core reset the bank returns 8 credits, one a cycle, once its bitmaps are
cleared. The sender holds one credit for each command in flight, so a bank never
receives a command that it cannot store, and never receives one before its reset
has ended and its bitmaps are clear. A close carries the new W, which the top only
sends as a forward move of 1 to 2,047 buckets from the bank's window; an
initialize sets the window to W and W+1 with no walk and no marker. The top sends an
initialize after each core reset, and for a merged move of more than 2,047 buckets
a close of two buckets followed by an initialize to the new W.

A walk frees each entry of its bucket when it reads it out. A sample for a live
bucket that reaches its set in the same cycle may see the way as still taken, and
then leaves as a one-sample partial if the other ways are full too. Either outcome
is allowed, and both keep the sample's value in exactly one record.

On ``rec_*`` a bank sends the aggregates of each walked bucket in ascending local
series, then a marker with ``rec_end`` high and the bucket in ``rec_bucket``. The
marker leaves only after every partial of a sample that was ahead of the close has
been taken on ``par_*``. ``rec_valid`` and ``par_valid``, once high, stay high with
their fields unchanged until taken.
