Elderberry-AGG plan review
==========================

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. Each worked concrete cases through it
and reported the faults that it could show. The plan was fixed as the table says,
and every row names the test or run that covers it. Tests are runs of the cluster
testbench (``+test=NAME``); runs are records under ``runs/``.

A second reading of the plan and the requirements, also without running anything,
gave rows 11 to 15. The revision B rows are covered by the bench with the revision B
patches applied (``make bench-revision-b``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A sample for bucket b accepted one cycle before the watermark passes b is
       still in the bank pipeline when the walker reads bitmap row 0, so its
       aggregate never leaves and its way is lost.
     - high
     - A walk starts only when no sample ahead of its close is in B1 to B4 or in
       the scoreboard, and eviction reads go through the scoreboard.
     - ``review``: a close right behind samples for local series 0 to 31 of one
       bank, allocating and hitting, with and without a backlog
   * - 2
     - r0 = (series 0, +10), r1 = (series 4, +20), r2 = (series 0, +30) to one
       bank: r2 reads before r0's write lands, but r0 had left the scoreboard at
       r2's B3, so r0's sample was lost.
     - high
     - Each write stays in the scoreboard until every read issued before it
       landed has passed B3. The source is picked at B2 and registered into B3.
     - ``review``: that sequence, and same-series and same-set runs
   * - 3
     - With all 4,096 series active at a bucket boundary, partials sent first
       starved the walk, and no record left in 60,000 cycles.
     - high
     - Partials have their own lane per bank and take the egress beat only when
       no aggregate can be picked. The set hash mixes in bucket bits.
     - ``workload`` (both rates together) and ``capacity`` (no record lost,
       every walk ends)
   * - 4
     - With window {10, 11}, a sample for bucket 13 allocated and set the odd
       bitmap; the walk of 11 cleared the row, so (series, 13) never left.
     - high
     - A bank allocates only for its live buckets, and every other sample leaves
       as a partial.
     - ``watermark``: samples for W+2, W+3 and W+2,047 during a walk and
       without one
   * - 5
     - A backward step (100 to 99) let bucket 99 allocate beside 101; a jump
       from 10 to 15 closed only 10 and 11; W = 0 after reset made bucket 3,000
       look late.
     - high
     - W moves only forward under the half-range rule, and backward steps are
       counted. A close carries the new W, and a bank walks every live bucket
       below it. At reset release W is loaded without closes, with
       ``s_axis_tready`` low until then.
     - ``watermark``: backward steps, jumps of 1, 2, 5 and 2,047, wrap through
       4,095, first watermark after each reset
   * - 6
     - After a core reset the presence bitmaps hold old bits, so the next walk
       sends up to 1,024 records a bank for entries that do not exist, and X
       reaches ``m_axis_tvalid``.
     - medium
     - After every core reset both bitmaps are cleared before the bank takes a
       command. A set bit with no entry sends nothing and is counted.
     - ``resets``: core reset alone in mid-traffic, then a walk; gate-level
       runs from random and all-ones starts; the four-state simulation
       (``make check-xprop``)
   * - 7
     - A stale marker (revision B) on a new entry wrote count 1 and sum -2^31,
       or kept the old way's words; a stale partial was built outside the merge.
     - medium
     - Allocation is a merge into an empty entry, so revision B only gates the
       count increment, the sum addend, the min and max selects and the first
       load.
     - ``review``: a marker on a hit, on a new entry, before and between
       samples, and at each of four places in back-to-back runs on one entry,
       so that it merges from the table, from B4 and from the landed copy
   * - 8
     - (3,900 + 11,440) / 28,400 um2 is already 54% with no taps, spares, scan
       swap or growth in routing.
     - high
     - The core is sized from the placed cells: 132.2 x 204.1 um for the
       synthesized bank, and the cluster follows from it.
     - The floorplan check: 53.0% at placement, 54.3% routed
   * - 9
     - Just east of a central merge the strip's cut carried about 850 signals
       against about 1,050 usable M4 and M6 tracks.
     - medium
     - Head buffers are grouped by bank pair at the pair's record pins with a
       2:1 pre-mux, only the head IDs go to the pick, and data flows west to
       east (about 475 signals).
     - The cut count in the plan, and the cluster's routing with no overflow
   * - 10
     - No ASAP7 scan flip-flop has an asynchronous clear, so "every flip-flop
       is a scan flip-flop" cannot hold for the reset synchronizers.
     - medium
     - The twelve reset-synchronizer flip-flops are the one listed non-scan
       exception, and ``scan_mode`` holds the synchronized resets inactive.
     - The scan shift simulation through every chain (``make check-scan-bank``,
       ``check-scan-cluster``) and the floorplan check in CI
   * - 11
     - Revision B: a stale marker that meets a full set leaves as a bare
       partial, and the top widens it to count 1 and sum -2^31, so the host's
       totals are wrong.
     - medium
     - In revision B the egress buffer recognizes the marker in a partial
       (count 0, sum 0, zero min, max and first): it keeps a stale flag with
       the word and clears the fields on their way out, from spare gates.
     - ``review``: a marker for a fifth key of a full set and one for a bucket
       that is not live, each read field by field
   * - 12
     - W = 10, egress stalled and a lane full: a beat of bucket 10 waits 20
       cycles in the skid buffer while W moves to 11, and is then dropped as late
       when it is unpacked.
     - high
     - Lateness is judged against W in the cycle where a beat is accepted, and
       the flags travel with the beat. The close is ordered by the same
       acceptance point.
     - ``backpressure``: a beat of bucket W held behind stalled partials while W
       moves
   * - 13
     - A bucket's partial waits in its lane while the walk of that bucket ends,
       and leaves after the end-of-bucket beat.
     - medium
     - With all four end markers at the heads, the partials in the lanes at
       that moment leave first, and a bank sends its marker only after the
       partials ahead of its close were taken.
     - ``backpressure``: partials in the lanes while a walk ends
   * - 14
     - The banks learn W only from closes, so after a reset with
       ``wm_bucket`` = 3,000 every sample becomes a partial and bucket 3,000 is
       never walked.
     - high
     - After each core reset the top sends every bank an initialize command
       carrying W before ``s_axis_tready`` rises.
     - ``watermark``: first watermark after reset at 3,000, 4,095 and 0
   * - 15
     - Revision B: a stale marker allocates a way that a walk has just freed.
       The way's SRAM words still hold the count, min, max, sum and first of
       the series that left, so a merge that read them would send that series'
       figures beside the marker.
     - medium
     - An allocation picks no data source in B2, so the merge starts from an
       all-zero entry whatever the way holds. The marker then writes count,
       sum, min, max and first as 0, and a later sample loads them as the
       first sample does.
     - ``review``: one set filled by four other series and walked, then a
       marker in each freed way (count 0, sum 0, min, max and first 0), a
       sample after one of them, and markers while a walk frees the ways

Review of the 2.5:1 outline
---------------------------

After release 1.0 the outline trial (Cluster outline trial, 2.5:1) was read
again against the plan and revision B's ECO record, and the proposed outline was
worked through by hand. It gave rows 16 to 19. The outline change is recorded in
Cluster outline at 2.5:1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Revision B's stale flag is bit 250 of the egress buffer word, bit 58 of
       egress SRAM 3. With the column stacked in name order from its foot,
       SRAM 3 is the top one, about 220 um of wire from the compare, and the
       flag's path of +73.5 ps becomes about -75 ps. Revision B may add no
       buffer.
     - high
     - The column is stacked by a query on the SRAM's index, SRAM 3 at the
       foot next to the strip. The compare's beat register bits are placed
       together, with two spare sets beside them, and revision B is mapped
       onto the new layout before the outline is taken.
     - Revision B's mapping stage on the new revision A layout, with the
       slack of every changed path; whole sign-off of ``agg_cluster_revb``
   * - 17
     - The spare grid puts a set on every tile with rows. The new channel and
       rows above the column add about 14 sets, 3.9% of the logic area
       against the band of 2.5 to 3.5%, and the sets above the column are
       islands at the far end of the clock tree, where repair sized one spare
       flop up.
     - medium
     - No rows above the column, a 26 um spare grid, the spare groups sized
       for the share, and spare flops kept out of placement repair.
     - Own spare check on both revisions; floorplan check (spares and
       no rows above the column) in ``make signoff`` and CI
   * - 18
     - The floorplan derived the south pins from the core's middle and the
       ingest window from the strip's top. At 596 um the register port,
       ``clk_reg``, ``rst_reg_n`` and the top's scan pins move east by about
       12.5 um, and 291 ingest pins fill 30.5 um of the west edge to 95% of
       the minimum spacing. The egress window stayed in the strip.
     - medium
     - The south pins keep their release 1.0 places from a generated list,
       the ingest pins take M4 and M6, and the egress window is the column's
       height from a query of the placed SRAMs.
     - Floorplan check (south pins, ingest window occupancy, egress window)
       with its faulty cases in CI; the integration notes' pin table
   * - 19
     - The own spare check judged only 30 um squares that were at least 90%
       rows. The channel has 14.5 um of rows, so no square there was judged,
       though revision B's egress patch takes its gates and flag flops from
       the channel's sets.
     - medium
     - A square is judged when a strip at least 14 um deep crosses it or a
       channel at least 14 um wide runs through it, and must then hold a
       full set.
     - Own spare check, and its faulty case that removes a channel set
       (``spares_channel_bad``), seen failing
