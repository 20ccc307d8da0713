Elderberry-AGG plan review
==========================

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. Each worked concrete cases through it
and reported the faults that it could show. The plan was fixed as the table says,
and every row names the test or run that covers it. Tests are the runs of the
cluster testbench (``+test=NAME``); runs are records under ``runs/``.

A second reading of the plan and the requirements, also without running anything,
gave four more cases, listed after the first ten.

=====  ===========================================  ========  =================================================  =====================================
#      failing case                                 severity  fix                                                covered by
=====  ===========================================  ========  =================================================  =====================================
1      A sample for bucket b accepted one cycle      high      A walk starts only when no sample ahead of its     ``review``: close behind samples for
       before the watermark passes b is still in               close is in B1 to B4 or in the scoreboard, and     local series 0 to 31 of one bank,
       the bank pipeline when the walker reads                 eviction reads go through the scoreboard.          allocating and hitting, with and
       bitmap row 0, so its aggregate never leaves                                                                without a 16-sample backlog
       and its way is lost.
2      r0 = (series 0, +10), r1 = (series 4, +20),   high      Each write stays in the scoreboard until every     ``review``: that sequence, and random
       r2 = (series 0, +30) to one bank: r2 reads              read issued before it landed has passed B3. The    same-series and same-set runs
       before r0's write lands, but r0 had left the            source is picked at B2 and registered into B3.
       scoreboard at r2's B3, so r0 was lost.
3      With all 4,096 series active at a bucket      high      Partials have their own lane per bank and take     ``workload`` (both rates together)
       boundary, partials sent first starved the               the egress beat only when no aggregate can be      and ``capacity`` (no record lost,
       walk, and no record left for 60,000 cycles.             picked. The set hash mixes in bucket bits.         every walk ends)
4      With window {10, 11}, a sample for bucket 13  high      A bank allocates only for its live buckets, and    ``watermark``: samples for W+2, W+3
       allocated and set the odd bitmap; the walk              every other sample leaves as a partial.            and W+2,047 during a walk and
       of 11 cleared the row, so (series, 13) never                                                               without one
       left.
5      A backward step (100 to 99) let bucket 99     high      W moves only forward under the half-range rule,    ``watermark``: backward step, jumps of
       allocate beside 101; a jump from 10 to 15               and backward steps are counted. A close carries    1, 2, 5 and 2,047, wrap through 4,095,
       closed only 10 and 11; W = 0 after reset                the new W, and a bank walks every live bucket      first watermark after each reset
       made bucket 3,000 look late.                            below it. At reset release W is loaded without
                                                               closes, with ``s_axis_tready`` low until then.
6      After a core reset the presence bitmaps hold  medium    After every core reset both bitmaps are cleared    ``resets``: core reset alone in
       old bits, so the next walk sends up to 1,024            before the bank takes a command. A set bit with    mid-traffic, then a walk; gate-level
       records per bank for entries that do not                no entry sends nothing and is counted.             runs from random and all-ones starts;
       exist, and X reaches ``m_axis_tvalid``.                                                                    the four-state simulation
7      A stale marker (revision B) on a new entry    medium    Allocation is a merge into an empty entry, and     Revision B patch synthesized with
       wrote count 1 and sum -2^31, or kept the old            partials take the same rules, so revision B only   the first netlist and its gates
       way's words; a stale partial was built                  gates the count increment, the sum addend, the     counted; revision B tests for a stale
       outside the merge.                                      min and max selects and the first load.            marker on a new entry, a hit, a
                                                                                                                  forwarded sample and a partial
8      (3,900 + 11,440) / 28,400 um2 is already      high      The core is sized from about 4,900 um2 of placed   Utilization measured by the
       54% with no taps, spares, scan swap or                  cells: about 30,500 um2 (150 x 204 um), and the    floorplan check at placement
       growth in routing.                                      cluster becomes about 640 x 250 um.
9      Just east of a central merge the strip's cut  medium    Head buffers are grouped by bank pair at the       Global route overflow map of the
       carried about 850 signals against about                 pair's record pins with a 2:1 pre-mux, only the    cluster, and the cut count in the plan
       1,050 usable M4 and M6 tracks.                          head IDs go to the pick, and data flows west to
                                                               east (about 500 signals).
10     No ASAP7 scan flop has an asynchronous        medium    The twelve reset-synchronizer flops are the one    Scan shift simulation through every
       clear, so "every flop is a scan flop" cannot            listed non-scan exception, and ``scan_mode``       chain, and the scan check in CI
       hold for the reset synchronizers.                       holds the synchronized resets inactive.
11     Revision B: a stale marker that meets a full  medium    The top's partial widening recognizes the marker   Revision B patch of the top, its
       set leaves as a bare partial, and the top               in revision B (count 0, sum 0, zero min, max and   gates counted against the spares;
       widens it to count 1 and sum -2^31, so the              first), and the spare count includes these gates.  revision B test of a stale partial
       host's totals are wrong.
12     W = 10, egress stalled and a lane full: a     high      Lateness is judged against W in the cycle where    ``backpressure``: a beat of bucket W
       beat of bucket 10 waits 20 cycles in the                a beat is accepted, and the flags travel with      held in the queues while W moves
       skid buffer while W moves to 11, and is then            the beat. The close is ordered by the same
       dropped as late when it is unpacked.                    acceptance point.
13     A bucket's partial waits in its lane while    medium    With all four end markers at the heads, the        ``backpressure``: a partial of the
       the walk of that bucket ends, and leaves                partials in the lanes at that moment leave         bucket in a lane when its walk ends
       after the end-of-bucket beat.                           first, and a bank sends its marker only after      must leave first
                                                               the partials ahead of its close were taken.
14     The banks learn W only from closes, so after  high      After each core reset the top sends every bank an  ``watermark``: core reset with
       a reset with ``wm_bucket`` = 3,000 every                initialize command carrying W before               ``wm_bucket`` = 3,000, samples for
       sample becomes a partial and bucket 3,000 is            ``s_axis_tready`` rises.                           3,000 aggregate and are evicted
       never walked.
=====  ===========================================  ========  =================================================  =====================================
