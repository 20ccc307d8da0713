Mutant survivors
================

Sign-off's mutant check draws 50 mutants at each level and runs the whole bench on
each. The last whole run left eight survivors, six in the bank and two in the
cluster. We reran the check on both levels before changing anything, with ``signoff
run signoff/agg_bank.toml --only mutants -j 3`` and the same for
``signoff/agg_cluster.toml``. Bank mutant 99 was already caught there, by the
capacity run's check that a walk of bank 0 leaves room for its own sample stream,
which was added after the whole run. The other seven survived again:

=======  =======  ========================================================  ==================
level    mutant   change                                                    outcome
=======  =======  ========================================================  ==================
bank     0        ``~cleared_way`` stuck at 1 in ``u_lookup.occupied``      left free
bank     8        ``b3_marker`` stuck at 1 in ``u_issue.b3_record``         caught (capacity)
bank     22       ``distance[9]`` stuck at 1 in ``distance != 12'd0``       equivalent
bank     94       ``credits_owed[3]`` inverted in ``credits_owed - 4'd1``   equivalent
bank     96       ``landed_valid`` held in reset                            timing left free
bank     99       ``prefer_sample`` stuck at 0 after a walk grant           caught (capacity)
cluster  9        ``u_merge.turn`` reset to lane 1                          order left free
cluster  107      ``b4_valid`` of ``u_bank3`` stuck at 0 in                 timing left free
                  ``samples_in_flight``
=======  =======  ========================================================  ==================

One survivor changes a figure that the plan sets, and the capacity run now checks
it. The other six change nothing that the interface specification fixes, and the
arguments are given below. We also built sign-off's mutant bench again with the new
testbench and compared the port traces of each survivor with the unmutated design in
all twelve runs (a line per cycle with every port of the cluster).

Record path throughput (bank 8)
-------------------------------

The slot scheduler issues an eviction only while the record FIFO can take every
record in flight, counting the FIFO, the read in B2 and the record in B3. The mutant
counts a record in B3 in every cycle. It holds back one eviction whenever the FIFO
is nearly full and B3 holds no record, which happens when a bank that has waited
behind the others starts sending again. Its FIFO then runs dry for a cycle before
the first new record arrives, and the merge stalls, because that bank holds the
lowest series.

The plan's targets include one evicted record a cycle out of the cluster. The
workload run checks this on a bucket whose series alternate between the banks, so
that no bank sends more than one record in four cycles. The capacity run now also
drains a bucket that holds every local series once, in runs of eight per bank (bank
3 holds the first eight of each bitmap row, bank 2 the next eight, and so on). Each
bank then sends eight records in a row after its record path has been full for 24
cycles, and egress must still send one aggregate a cycle from the first aggregate to
the last.

==================  =================================  ===============
design              1,024 aggregates sent in           per 1,000 cycles
==================  =================================  ===============
unmutated           1,024 cycles                       1,000
bank mutant 8       1,151 cycles                       889
==================  =================================  ===============

The unmutated design drained the bucket in 1,024 cycles with seeds 1 to 12. In that
bucket every bank has entries in every bitmap row. A first version of the test gave
each bank one long run of 64 local series, and there the unmutated design needed 337
cycles for 256 aggregates. A bank that has sent its last record walks its empty rows
before its marker arrives, and the pick waits for that marker because the bank could
still send a lower series. The target therefore holds only for buckets without long
empty stretches in a bank's bitmap, and the test keeps to those.

Mutants that the specification cannot tell apart
------------------------------------------------

Bank 0, the lookup ignores an eviction in B3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup in B2 lays the valid-bit clear of an eviction hit in B3 over the valid
bits, because that clear lands only at the end of the cycle. Without it, a way that
is being freed still counts as occupied for one cycle. This changes two things.

* A hit on the freed way. The freed entry belongs to a walked bucket. A close
  waits until no sample ahead of it is in the pipeline, and a sample for a walked
  bucket that comes after the close is late and is dropped at ingest, so no sample
  of that key reaches B2 during the walk. Two evictions of one set are never one
  cycle apart either. Series of one bucket that share a set differ by 256 and lie
  eight bitmap rows apart, and a second walked bucket starts with two cycles of
  bitmap reads.
* The set decision of a sample for a live bucket whose lookup falls in the cycle
  of the eviction. If its key is not in the set and the other three ways are
  occupied, the sample leaves as a partial and raises ``evt_full`` instead of
  allocating the freed way. Otherwise it allocates another free way, which cannot
  be seen at the ports.

The only port effect is therefore one sample that leaves as a partial, counted in
FULL_COUNT, instead of starting an aggregate. The interface specification (Ingest)
makes a sample a partial when it meets a set whose ways all hold other keys, and
lets samples for the live buckets go on during a walk (Watermark). It does not say
in which cycle of a walk an entry stops holding its key. The ports cannot order the
two events to the cycle either, because the evicted aggregate leaves egress several
cycles after its eviction read, and a sample's lookup follows its acceptance by
about five cycles, longer under contention. A sample accepted one cycle earlier
meets the full set in the unmutated design as well, and the mutant only moves that
boundary by a cycle. The plan (Forwarding scoreboard) lets a read see the writes
that landed by the end of the previous cycle, and names only the sample in B3 and
the two scoreboard entries as overrides of the SRAM's tags and valid bits. A bank
built to that text behaves like the mutant. The reference model gives such a sample
either fate (a way being freed counts as possibly held) and checks FULL_COUNT within
a range. The port traces of the mutant were identical to the unmutated design's in
all twelve runs.

Bank 22, a close that repeats the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With bit 9 of ``distance`` stuck at 1, ``distance != 12'd0`` is always true, and
``close_low`` becomes ``is_close & ~distance[11]``. The two differ only for a close
whose bucket equals the bank's window. Such a close would make the mutant walk
bucket W and send its aggregates and a marker, where the bank now does nothing.

No legal command sequence has such a close. The bank's window is set by the
initialize to the W loaded at the end of reset and by every close to the W that it
carries. The interface specification (Bank partition ports) makes a close carry the
new W, and (Watermark) a new W is taken only on a forward move, 1 to 2,047 buckets
ahead of the current W, while a change back to W itself is a backward step that is
only counted. Every close goes to all four banks in queue order, so the window of
every bank equals the W before the move, and ``distance`` of every close lies
between 1 and 2,047. The mutant is equivalent for every input that the specification
allows. The proof in sign-off could not show it, because at the bank's own ports the
close bucket is free. The port traces were identical in all twelve runs.

Bank 94, the credit count
~~~~~~~~~~~~~~~~~~~~~~~~~

``credits_owed`` starts at 8 after reset. It counts down in a cycle where a credit
is sent and no entry is popped, and up in a cycle where an entry is popped and no
credit is sent. ``cmd_credit`` depends only on whether the count is zero and on the
pop.

A pop without a credit can only happen while ``credit_enable`` is low, that is while
the bank clears its bitmaps after reset. The interface specification (Bank partition
ports) has the sender hold a credit for every command, and the bank returns its
first credit only after the bitmaps are clear, so the queue is empty during the
clear and nothing is popped. After the clear every pop sends a credit. The count
therefore falls by one in each cycle without a pop, from 8 to 0, and then stays at
0. The unmutated count goes 8, 7, 6 and so on. The mutant takes the next value as
``(credits_owed ^ 8) - 1``, which goes 8, 15, 6, 13, 4, 11, 2, 9, 0. Both are
non-zero for exactly eight steps and reach zero on the eighth, so ``cmd_credit`` is
the same in every cycle. The two differ only after a command received during the
clear, which the credit rule forbids. The port traces were identical in all twelve
runs.

Bank 96 and cluster 107, a close taken early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants take a term out of ``samples_in_flight``, which holds a close (or an
initialize) at the queue head while a sample ahead of it is in the pipeline. Bank
mutant 96 drops the entry that landed in the previous cycle (``landed_valid``), in
all four banks. Cluster mutant 107 drops the entry in B4 in bank 3, and as
``landed_valid`` follows B4 by a cycle, a close is then taken in the B4 cycle of the
last sample only when no write landed in the cycle before. A close is thus taken one
cycle (96) or up to two cycles (107) early, once the last sample ahead of it is in
B4 or has just landed.

Nothing that the close starts reads the table or the bitmaps before that sample's
write has landed. The walker spends the cycle after the close on the first bitmap
read and the next on the second, and issues its first table read in the third. The
sample's presence bit and table entry are written at the end of its B4 cycle, and
its valid bit at the end of B3. The plan (Forwarding scoreboard) has a read see
every write that landed by the end of the previous cycle. The walk therefore finds
the same entries and bits. The count of partials that the marker waits for is taken
when the close is accepted. No sample ahead of the close is then still in B2 or B3,
so every partial of those samples is already in the partial FIFO, and the count
covers the same partials. Samples behind the close are issued only after it leaves
the queue, and are judged against the new window as before.

What changes is timing. The credit of the close returns earlier, and the walk, its
records and its marker start earlier. The interface specification gives no latency
for a close, a walk or a credit. It bounds only the time from acceptance to the
table (9 cycles), which the mutants do not lengthen. Two things at the ports follow
from the timing and are left free by the specification: which samples for the next
bucket meet a pending walk and leave as partials (Ingest), and how much of a walk
leaves before a core reset cuts it off (Egress). In the port traces, bank mutant 96
moved beats in every run. In seven runs the aggregates, end beats and partials were
the same, only in other cycles. In the two reset runs one more beat of a walk left
before a core reset, and in the three random runs some samples met a walk
differently. Cluster mutant 107 changed the trace in six runs and the content only
in the third random run. The reference model allows a sample either fate only where
a walk's timing decides it, and it passed every run of both mutants.

Cluster 9, the partial lane served first after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant starts the partial lanes' round robin at lane 1 instead of lane 0 after a
core reset. The turn decides only which lane is served when several hold partials. A
partial is still picked only when no aggregate and no end-of-bucket beat can be
sent, and the end-of-bucket beat still waits for every partial that was in the lanes
when all four heads became markers, whichever lane goes first. Each lane stays first
in, first out. What changes is the order of partials from different banks, and with
it the timing of ``par_ready`` and, through the banks, of ``s_axis_tready``.

The interface specification (Egress) orders the aggregates of a bucket by series,
puts every partial of a sample accepted before a move ahead of that move's first
end-of-bucket beat, and lets partials leave before or after the aggregates of their
bucket. It sets no order among partials. The plan (Top) names round robin among the
lanes but no first lane, and both designs are round robin. The mutant changed the
port trace in the capacity run and in the second random run, with the same fates
allowed by the model as above, and passed every run.

Results
-------

Before the change (the rerun at the start)::

    PASS  mutants      2 of 2 items passed, 257 s
            note: survivor 0 (all): rtl/bank/agg_bank_lookup.sv:74: '~cleared_way' stuck at 1 in 'lookup & way_valid[w] & ~cleared_way', in the logic of u_lookup.occupied
            note: survivor 8 (all): rtl/bank/agg_bank.sv:174: u_lookup.b3_marker stuck at 1 in 'b3_evict_hit | b3_marker', in the logic of u_issue.b3_record
            note: survivor 22 (all): rtl/bank/agg_bank_walker.sv:54: u_walker.distance[9] stuck at 1 in 'distance != 12'd0', in the logic of u_walker.close_low (Yosys's $reduce_bool, pin A, bit 9 of 12)
            note: survivor 94 (control): rtl/bank/agg_bank_cmd_queue.sv:81: u_cmd_queue.credits_owed[3] inverted in 'credits_owed - 4'd1', in the logic of u_cmd_queue.credits_owed (Yosys's $sub, pin A, bit 3 of 4)
            note: survivor 96 (control): rtl/bank/agg_bank_merge.sv:92: u_cmd_queue.reset stuck at 1 as the condition of 'if (reset) begin', in the logic of u_merge.landed_valid

    PASS  mutants      2 of 2 items passed, 593 s
            note: survivor 9 (all): rtl/top/agg_merge.sv:202: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_merge.turn (Yosys's $mux, pin B, bit 0 of 2)
            note: survivor 107 (control): rtl/bank/agg_bank.sv:134: u_bank3.u_merge.b4_valid stuck at 0 in 'b2_sample | b3_write | b3_partial | b4_valid', in the logic of u_bank3.u_walker.samples_in_flight

After the change::

    PASS  mutants      2 of 2 items passed, 233 s
            note: survivor 0 (all): rtl/bank/agg_bank_lookup.sv:74: '~cleared_way' stuck at 1 in 'lookup & way_valid[w] & ~cleared_way', in the logic of u_lookup.occupied
            note: survivor 22 (all): rtl/bank/agg_bank_walker.sv:54: u_walker.distance[9] stuck at 1 in 'distance != 12'd0', in the logic of u_walker.close_low (Yosys's $reduce_bool, pin A, bit 9 of 12)
            note: survivor 94 (control): rtl/bank/agg_bank_cmd_queue.sv:81: u_cmd_queue.credits_owed[3] inverted in 'credits_owed - 4'd1', in the logic of u_cmd_queue.credits_owed (Yosys's $sub, pin A, bit 3 of 4)
            note: survivor 96 (control): rtl/bank/agg_bank_merge.sv:92: u_cmd_queue.reset stuck at 1 as the condition of 'if (reset) begin', in the logic of u_merge.landed_valid

    PASS  mutants      2 of 2 items passed, 529 s
            note: survivor 9 (all): rtl/top/agg_merge.sv:202: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_merge.turn (Yosys's $mux, pin B, bit 0 of 2)
            note: survivor 107 (control): rtl/bank/agg_bank.sv:134: u_bank3.u_merge.b4_valid stuck at 0 in 'b2_sample | b3_write | b3_partial | b4_valid', in the logic of u_bank3.u_walker.samples_in_flight

=========================  ==============  ==============
draw                       before          after
=========================  ==============  ==============
bank, all                  27 of 30        28 of 30
bank, control              18 of 20        18 of 20
cluster, all               29 of 30        29 of 30
cluster, control           19 of 20        19 of 20
=========================  ==============  ==============

The cluster's draw of all modules also holds one mutant that sign-off proved
equivalent, in both runs. The bench check passed at both levels with the new
capacity run (15 of 15 items for the bank, 16 of 16 for the cluster). In
Verilator the capacity run now takes 24,124 cycles instead of 22,284, and the whole
bench about 2.5 s. No gate-level run was
made.
