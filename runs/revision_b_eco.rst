Revision B metal-only ECO
=========================

Revision B changes the bank's merge so that a sample carrying the stale marker
(0x8000_0000) updates only ``last``, and adds a sticky late-sample flag to the
top (Interface Specification, section Revision B). We apply it to the routed
revision A databases with spare cells and new wiring only. The ECO of a level
starts from revision A's final database (``eco.odb`` and ``eco.spef``, after hold
repair). The bank's figures below come from the final revision A layout, the one
that the whole sign-off run judged, built in one folder with these runs::

    make revision-b bench-revision-b bench-revision-a synth-revision-b
    make PNR_THREADS=4 eco-b-bank-map eco-b-bank eco-b-bank-views eco-b-gds check-xor-bank
    make PNR_THREADS=4 eco-b-equiv-bank

Revision A's own stages were held with ``make -o`` so that nothing of it was
rebuilt. The bank meets setup and hold at both corners on extracted wires,
routes clean and XORs clean through V0. Its equivalence with the patched RTL is
not proved. The cluster's part is mapped and routed but misses setup (see
Cluster and Open).

Marker one stage earlier
------------------------

The first mapping compared the B3 value in the merge cycle itself, six levels
of x1 spares 10 to 50 um apart, and missed setup by 639 ps. We therefore moved
the compare one stage back in the RTL patch. The merge takes ``b2_value``, the
D side of the B3 value registers, and registers the marker::

    always_ff @(posedge clk) begin
      b3_stale <= (b2_value == 32'h8000_0000);
    end

``b3_stale`` then gates count, sum sign, ``take_min`` and ``take_first`` as
before, and only the ``first_load`` term of ``take_max``::

    assign take_max = (first_load & ~b3_stale) | (signed'(b3_value) > signed'(old_max));

A stale value is the most negative word and never above ``old_max``, so this
is the same behaviour. The value registers have no reset and no
enable, so the new register follows ``b3_value`` in every cycle and the
bank's ports behave as with the first patch. All 12 runs of the revision B
bench passed with the new patch (``build/revision_b/bench: 12 runs, 0
failed``).

In the layout the compare reads the D pins of the B3 value registers and is
built from the extra spares beside them (all 32 gates within 10 um of their
wanted points). It ends on a spare SDFHx1 that stands by the merge logic. That flop
already sits on a ``clk_core`` leaf and in a scan chain, and has only QN, so it
holds the complement of the compare's last gate. The long wire from the
compare to the flop falls in the B2 to B3 cycle, which has 467 ps to spare.

Patch
-----

=========================  =====  ==========================================  =====
signal                     gates  what is done                                pins
=========================  =====  ==========================================  =====
marker compare             32     AND tree of NOR2, NAND2 and one INVx2 over  --
                                  the B2 value
marker register            1      spare SDFHx1, D from the compare            --
marker drivers             2      BUFx2 and INVx2 beside the flop, each       --
                                  driving at most 10 gate inputs
count carry-in             2      ``old_count[0]`` gated into the carry        3
                                  logic, bit 0 of the new count from an
                                  XNOR2
sum sign                   12     the value's bit 31 gated for the loads      59
                                  that end on the sum, in groups of at most
                                  8 pins
first_load                 2      gated at its root                            3
min select                 2      the compare ``value < old_min`` gated        4
max select                 0      see below                                   0
=========================  =====  ==========================================  =====

``take_max`` needs no gate of its own, because the gated ``first_load`` already
feeds the max select. The mapping stage checks this by simulation and gates
``take_max`` only where it does not hold. The first patch gated the whole
``take_max``, and sign-off's equivalence check then failed the 32 registers of
the max field: it compares next states from any pair of matching states, in
which the marker flop and the value registers need not agree, although in
operation the flop always holds the marker of the value beside it. Gating the
whole select in the layout instead cost 89.5 ps (max path at -14.0 ps), so the
RTL patch was written as the layout builds it.

Every gated copy of the sum sign drives at most 8 pins. The groups are formed
by halving the loads across their wider spread, and each gate takes the
nearest spare to the middle of its own loads.

The mapping stage simulates 512 patterns (164 with the marker) on revision A
and on the patched netlist. It requires the five fields to keep their old
value on a marker, the compare to match the B2 value, and every other endpoint
to be unchanged::

    eco: simulation of 512 patterns (164 with the stale marker) matches revision B at 20508 endpoints

Revision A's clock fault
------------------------

The first equivalence runs of this work found revision A's bank unequal to its
RTL (``final.v`` and ``cts.v`` failed, ``place.v`` passed). One clock lead buffer
took its input from a gated clock, so the write clock of a bitmap SRAM ran only
while a record FIFO entry's clock gate was open. The flow now taps only nets of
the pin's own clock, revision A was rebuilt and signed off with the fix (Closure
of revision A, Clock tree), and the ECO starts from that layout.

Spares
------

The patch takes 53 of the bank's 588 free spares: 20 NOR2x1, 19 NAND2x1, 8
AOI22x1 as NOR2, 4 INVx2, 1 BUFx2, 1 XNOR2x1 and 1 SDFHx1. Every gate of the
compare lies within 8.1 um of the point it was wanted at; the gates at the merge
lie up to 29.6 um away.

======  ===========  ====  ======  =====
region  master       free  wanted  short
======  ===========  ====  ======  =====
value   NAND2x1      16    10      0
value   NOR2x1       16    21      0
value   INVx2        8     1       0
merge   NAND2x1      26    9       4
merge   NOR2x1       26    6       2
merge   INVx2        13    3       2
merge   BUFx2        13    1       0
merge   XNOR2x1      17    1       1
merge   SDFHx1       34    1       1
======  ===========  ====  ======  =====

"Short" counts the gates whose spare lies more than 10 um from where it was
wanted. The compare used 8 AOI22x1 as NOR2 beside the value registers, where
16 NOR2x1 were free for 21 wanted.

Routing and checks
------------------

The rewire stage reconnects the spares with odb, removes the wires of the 109
touched nets and routes them again after an incremental global route. The
router ended with 0 violations and an empty DRC report, and there are no slew or
capacitance violators (``eco.electrical.rpt``), as in revision A. The instance
check found nothing but connections changed::

    eco: 70998 instances, names, masters, locations and orientations as in revision A

The XOR of the two GDS files passed on every front-end layer::

    xor agg_bank: PASS, 13 front-end layers equal

Timing
------

Worst slack of the changed paths in ps, setup at the slow corner and hold at
the fast one, on extracted wires. Revision A's figures are from its final SPEF
and revision B's from the rewire stage's extraction. The column "B, B3 compare"
is the first mapping, with the compare in the merge cycle, made on an earlier
revision A layout with fewer spares.

=========  =======  ============  =======  ========  ========
endpoints  setup A  B, B3         setup B  hold A    hold B
                    compare
=========  =======  ============  =======  ========  ========
count      80.2     -468.0        71.6     43.8      56.5
min        92.0     -335.0        41.4     50.9      51.1
max        76.5     -480.3        75.5     46.3      46.5
sum        81.1     -639.0        75.0     50.2      50.3
first      237.0    -397.7        61.7     55.4      55.5
marker     --       --            459.7    --        77.4
=========  =======  ============  =======  ========  ========

The whole bank reads::

    revision A  eco: setup WNS 76.5 ps TNS 0.0 ps (slow), hold WNS 11.4 ps (fast), 0 failing endpoints
    revision B  eco: setup WNS 41.4 ps TNS 0.0 ps (slow), hold WNS 11.3 ps (fast), 0 failing endpoints

The min select is now the bank's worst path. Its gate (``eco_below_gated_n``)
stands 29.6 um from where it was wanted.

Equivalence and simulation
--------------------------

The equivalence check of the routed revision B netlist against the patched RTL
gave no answer on the earlier layout. The job (``scan_en`` at 0, reset held for
4 cycles, with revision B's synthesis stages as hints, since they hold the
marker register) ended on its 1,200 s budget without a verdict (exit 2), a run
with a 3,600 s budget was stopped by hand after 1,800 s, and two other settings
of the tool also ended without a verdict (the tools notes, section Revision B
equivalence, hold the log lines). So the claim that revision B equals its RTL is
not made yet.

On that earlier layout the revision B bench was also run on the routed bank
netlist in place of the bank RTL (four instances, the kit's cell models, no
delays), with the simulator called by hand on the bench's file list. All 12 runs passed, among them
``+test=review``, which holds the stale-marker cases (6412 cycles).

Cluster
-------

The top's part of revision B has two changes: ``u_egress`` zeroes count, sum,
min, max and first of a stale partial on its way into the egress SRAMs, and
``u_reg_core`` gains the sticky late-sample flag in STATUS bit 24.

Clear of the late flag
~~~~~~~~~~~~~~~~~~~~~~

The first top patch cleared the flag by a write of 1 to CONTROL bit 24. That
needs two flops that the revision A cluster lacks: ``u_reg_core.late_flag`` on
``clk_core`` and ``u_reg_host.held_data[24]`` on ``clk_reg``. The cluster has no
spare flop on a ``clk_reg`` leaf, and revision A does not keep bit 24 of the
register port's held write data (``held_data[24]`` was removed as unread). So
the clear by a data bit cannot be built from spares.

We changed the Interface Specification (section Revision B and the register
map) to the smallest clear that spares can build and that still meets the
requirement of a sticky late-sample bit cleared by a register write. A write of
any value to the reserved address 0x00C, now named LATE_CLEAR, clears the
flag. ``u_reg_core`` decodes it in ``clk_core`` from ``held_address`` and
``held_write``, which it already reads through the handshake, as the counter
clear is decoded::

    assign flag_clear = serve & held_write & (held_address == ADDR_LATE_CLEAR);

A late record in the serving cycle still leaves the flag set. CONTROL bit 24 is
now ignored in both revisions, and revision A ignores writes to 0x00C and reads
it as 0, as before.

The bench's late-flag cases check the reset value, the flag kept across a
register reset, writes that must not clear it (CONTROL with bit 24 set, CONTROL
at 0x00B, STATUS, 0x40C, 0x80C and 0x01C), a read of LATE_CLEAR, and clears by
writes of 0 and of other data, at 0x00C and 0x00F. The sweep sends one late
record a core cycle later on each round, from 15 to 50 cycles after the
``clk_reg`` edge that starts the transfer. Each delay is run twice, once against
a read of LATE_COUNT and once against a write to LATE_CLEAR. The read shows
whether the record was counted before the serving cycle, and the flag must stay
set exactly when it was not. Both outcomes must occur in the sweep. With the
flag's clear given priority over a late record in a copy of the patched RTL,
the registers run failed at the cycle of the clear::

    BENCH ERROR cycle 19319: late record 30 cycles into a LATE_CLEAR write: STATUS bit 24 0, but a read missed it

Bench and synthesis
~~~~~~~~~~~~~~~~~~~

===========================  ===========================================
run                          result
===========================  ===========================================
``make revision-b``          patches apply with no fuzz and no offset
``make bench-revision-b``    12 runs, 0 failed
``make bench-revision-a``    12 runs, 0 failed (bench unchanged)
===========================  ===========================================

``make synth-revision-b`` gives:

===========  ========  ======  =====
level        revision  cells   flops
===========  ========  ======  =====
agg_bank     A         13453   4607
agg_bank     B         13388   4608
agg_cluster  A         11486   5105
agg_cluster  B         11507   5106
===========  ========  ======  =====

The revision B top needs one flop more than revision A, ``late_flag`` in
``clk_core``.

Compare after the beat register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first top patch zeroed the stale partial in ``u_merge``, on the chosen
lane value after the lane multiplexer. Mapped on revision A's final layout, the
compare added six levels of x1 spares behind a select that already spends most
of the cycle, and the 36 sign endpoints and count bit 0 at the beat register
missed setup by up to 664.8 ps (sign 69.5 ps before the patch, count 195.5 ps),
at 37 failing endpoints and a TNS of -22665.7 ps. Compacting the compare could
not recover that.

The merge now builds the partial beat as in revision A, and ``u_egress``
applies the stale rule between ``beat_data`` and the SRAM write data. A beat
of kind 1 whose last field holds 0x8000_0000 is written with bit 0 of the
count and bit 31 of min, max, first and the sum's upper word cleared, with
bits 95 to 127 of the sum. The merge fills every value field of a partial
with the value and bits 30:0 of the marker are 0, so these are the only bits
that change. Aggregates and end-of-bucket beats are written as before, and the
egress output equals the specification for every beat. The paths from the beat
register to the egress SRAMs had 424 to 598 ps of setup slack on revision A.

Layout ECO
~~~~~~~~~~

The cluster was mapped and rewired on revision A's final layout, with the
revision B bank views, in the same folder as the bank::

    make revision-b bench-revision-b bench-revision-a
    make PNR_THREADS=4 eco-b-cluster-map eco-b-cluster eco-b-cluster-gds check-xor-cluster
    make eco-b-equiv-cluster

The beat register's flops are found by name (``u_merge.beat_data[N]``) and
the SRAM pins as ``wdata_in`` of ``u_egress.g_sram[N].u_sram.u_ram``. Every
register has only QN, and the mapping stage checks by simulation that each
cleared SRAM pin carries its register's bit, so each pin takes NOR2 of the
register's QN and the stale signal. The late flag, its clear and the status
read are mapped as before.

=================  =====  ============================================  =====
signal             gates  what is done                                  pins
=================  =====  ============================================  =====
stale compare      34     AND tree of NAND2, NOR2 and one INVx2 over    --
                          kind and last, terms ordered by place
stale drive        10     two BUFx2 trunks, then one BUFx2 beside       --
                          each group of at most 5 SRAM pins
write data         37     NOR2 of QN and the stale signal, beside the   37
                          SRAM pin
address decode     10     serve and ``held_address`` at word 1 or 3     --
late flag          11     spare SDFHx1 on ``clk_core`` (QN is the flag)  --
                          and its next state with the clear and reset
STATUS bit 24      4      the flag ORed into ``read_data[24]`` on a       1
                          read of STATUS
=================  =====  ============================================  =====

The patch takes 106 of the cluster's 672 free spares: 40 NOR2x1, 18 AOI22x1
as NOR2, 25 NAND2x1, 8 OAI22x1 as NAND2, 10 BUFx2, 4 INVx2 and 1 SDFHx1. The
gates of the stale rule lie a median 26.4 um and at most 62.5 um from the
points they were wanted at. The spares stand in clusters about 24 um apart,
and of the 40 gates wanted beside the beat register 33 found no spare within
10 um.

The simulation of the mapping stage sets the beat register to random beats of
every kind, half of them with the marker in last and a third with one bit of
last flipped, and compares every endpoint with revision B::

    eco: simulation of 512 patterns (116 stale partials, 22 clears, 9 status reads) matches revision B at 22121 endpoints

The rewire stage touched 257 nets. The router ended with 0 violations and an
empty DRC report, and the instance check passed::

    eco: 103160 instances, names, masters, locations and orientations as in revision A

``make check-xor-cluster`` compared the merged GDS files::

    xor agg_cluster: PASS, 13 front-end layers equal

The slew report is not empty. It lists 36 pins over the 320 ps limit (up to
642 ps), on the long wires that the new gates drive, such as the QN of
``beat_data[192]`` (594 ps), which now reaches a NOR2 beside the SRAM. There
are no capacitance violators.

The equivalence check proved the routed cluster netlist equal to the patched
top RTL in 58 s (exit 0), with the same settings as before: the banks and the
egress SRAMs are boxes compared at their pins, ``scan_en`` and ``scan_mode``
are held at 0, both resets are held at the start, and with both clocks listed
the control rule is off, so glitches and crossings are not covered by it.

The revision B bench passed with the new patch (``build/revision_b/bench: 12
runs, 0 failed``), as did the revision A bench. With bit 0 of the count left
set on a stale partial in a copy of the patched RTL, the review run failed::

    BENCH ERROR cycle 3270: malformed stale partial: series 3207 bucket 1472 count 1 min 0 max 0 sum 0 first 0 last -2147483648

Timing
~~~~~~

Worst slack in ps of the changed paths, setup at the slow corner and hold at
the fast one, on extracted wires. Revision A's figures are from its final
SPEF and revision B's from the rewire stage's extraction. The sign and count
endpoints are now the SRAM write data pins, and "compared" holds the SRAM pins
of the register bits that feed the compare.

=========  =======  =======  ======  ======
endpoints  setup A  setup B  hold A  hold B
=========  =======  =======  ======  ======
sign       494.6    -327.6   39.0    31.6
count      515.1    -212.2   92.5    124.5
compared   423.0    402.7    21.8    48.3
status     539.4    457.3    43.0    68.5
flag       --       488.9    --      63.9
=========  =======  =======  ======  ======

The whole cluster reads::

    revision A  eco: setup WNS 47.4 ps TNS 0.0 ps (slow), hold WNS 10.9 ps (fast), 0 failing endpoints
    revision B  eco: setup WNS -327.6 ps TNS -8903.8 ps (slow), hold WNS 10.9 ps (fast), 37 failing endpoints

Moving the compare gained 337 ps on the sign, but the layout still misses
setup on all 37 cleared bits. The compare needs six levels of x1 spares and
the stale signal two more levels of BUFx2 and the NOR2, and the registers of
the compare lie from 330 um (``beat_data[248]``) to 474 um (``beat_data[249]``)
while the SRAM pins lie from 497 to 542 um. In the placement estimate the
worst path starts at ``beat_data[249]`` and spends 205 ps in the register, 480
ps in the compare and 605 ps from the compare to the SRAM pin, whose clock
arrives 63 ps before the register's. The mapping stage estimated -379.3 ps for
the sign.

Sign-off
--------

``make signoff`` of a clean checkout of commit 435c2c7 built revision B on the
signed-off revision A and ran both revision B configurations (``runs/signoff/``
holds the excerpts). The bank gave SIGNOFF PASS: its [frozen] table held
placement, base layers, pins, pin order and outline, the goals read no cell
added, removed, moved or resized, sign-off's equivalence with the resynthesized
patched RTL passed, and setup was +58.1 ps and hold +10.4 ps at FF. The cluster
passed frozen, equivalence, bench, gate simulation, routing, LVS and drop, and
failed three checks::

    FAIL  structure    6 of 7 items passed, 64 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24]
    FAIL  electrical   7 of 13 items passed, 135 s
            fail slew/func/SS: 34 pins over; worst spare_22_7/A1 0.6108 ns (at most 0.32), spare_22_7/A2 0.6108 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 142 s
            fail setup/func/SS: -0.28332 ns (at least 0), u_merge.beat_data[164]$_DFF_P_/QN to u_egress.g_sram[1].u_sram.u_ram/wdata_in[52]; 37 of 10911 endpoints miss, by 6.821 ns in all

The structure fault was in the configuration: it still listed ``reg_wdata[24]``
as read, as the first top patch did, and the configuration now lists it as
unread again. Slack and electrical stand in ``signoff/pending``.

Open
----

* The cluster's revision B misses setup by 283.3 ps at sign-off (37 endpoints,
  the cleared write data bits) and slew on 34 pins. Spare sets beside the egress
  SRAMs, in a new revision A layout, are the next step; a compare of fewer levels
  was not found.
* The equivalence of the revision B bank with its RTL is proved by sign-off's
  check; the separate equivalence tool gave no verdict on it.
