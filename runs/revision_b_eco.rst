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

The top's part of revision B has two changes: ``u_egress`` sends a stale
partial with count, sum, min, max and first at 0, and ``u_reg_core`` gains the
sticky late-sample flag in STATUS bit 24. The stale rule took three mappings;
the third, a flag kept with the word in the egress buffer and applied after
the output register, is the one built and signed off (Stale flag in the buffer
word).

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
agg_bank     B         13469   4608
agg_cluster  A         11486   5105
agg_cluster  B         11522   5108
===========  ========  ======  =====

The revision B top needs three flops more than revision A: ``late_flag`` and
the egress buffer's two stale flags, ``prefetch_stale`` and ``output_kept``.

Earlier mappings of the stale rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first top patch zeroed the stale partial in ``u_merge``, on the chosen
lane value after the lane multiplexer. Mapped on revision A's final layout, the
compare added six levels of x1 spares behind a select that already spends most
of the cycle, and the 36 sign endpoints and count bit 0 at the beat register
missed setup by up to 664.8 ps (sign 69.5 ps before the patch, count 195.5 ps),
at 37 failing endpoints and a TNS of -22665.7 ps.

The second applied the rule in ``u_egress`` between ``beat_data`` and the SRAM
write data: a NOR2 of each cleared bit's QN and the compare beside its SRAM pin.
It missed setup by 327.6 ps in the flow (sign-off of 435c2c7: -283.3 ps on 37
endpoints, and 34 pins over the slew limit). The compare needs six levels of
x1 spares, the registers of the compare lie from 330 um (``beat_data[248]``) to
474 um (``beat_data[249]``) and the SRAM pins from 497 to 542 um, and the
compare's result had to reach 37 pins in the same cycle. In the placement
estimate the worst path spent 205 ps in the register, 480 ps in the compare and
605 ps from the compare to the SRAM pin.

Stale flag in the buffer word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third mapping splits the rule over the two cycles that have room. The
compare still reads the beat register, but its result goes to one pin only:
bit 250 of the egress buffer word, which revision A writes as 0 (SRAM 3, bit
58). The prefetch and output registers take that bit with their data, and the
37 bits are cleared after the output register, on their way to
``m_axis_tdata``, where revision A had 266 ps to spare. The RTL patch says the
same (``agg_egress``)::

    assign write_data = {5'd0, stale_partial, beat_data};
    ...
    always_ff @(posedge output_clk) begin
      output_data  <= prefetch_valid ? prefetch_data : read_data[249:0];
      output_kept  <= ~(prefetch_valid ? prefetch_stale : read_data[250]);
    end
    ...
    always_ff @(posedge prefetch_clk) begin
      prefetch_data  <= read_data[249:0];
      prefetch_stale <= read_data[250];
    end

and ``m_axis_tdata`` carries ``output_data`` with bits 31, 63, 95 to 127, 159
and 192 cleared while ``output_kept`` is low. The output register keeps the
complement of the flag because the layout does (below), and sign-off's
equivalence pairs a flop behind a clock gate only with a register of the same
polarity. The egress output is the same as
with the second patch for every beat. The bench runs all pass (12 of 12, as
above), and three faults planted one at a time in a copy of the patched RTL each
fail runs that pass without them (run by hand with the bench's file list, on
the final patch):

=====================================  ====================================================
fault                                  runs that fail, and the first message
=====================================  ====================================================
bit 250 written as 0                   10 of 12 (all but ``workload`` and ``wait``):
                                       ``malformed stale partial ... count 1 min
                                       -2147483648``
the output flag always from bit 250,   6 of 12 (``backpressure``, both ``resets``, the three
not from the prefetch flag             ``random``): ``malformed partial ... count 0 min
                                       1115155690``
the prefetch flag loaded with 0        6 of 12 (the same runs): ``malformed stale
                                       partial ... count 1``
=====================================  ====================================================

The ``review`` run alone does not catch the two prefetch faults: its stale
partials never pass through the prefetch register. The runs with back-pressure
do.

Layout ECO
~~~~~~~~~~

The cluster was mapped and rewired on revision A's final layout, with the
revision B bank views::

    make PNR_THREADS=4 synth-revision-b eco-b-cluster-gds check-xor

(revision A's databases held with ``make -o``). The mapping stage
(``eco/revision_b/cluster.tcl``) builds, in this order:

* The 37 clearing gates. The output registers of the cleared bits and the
  buffers that drive their ports stand within 25 um of each other in the
  cluster's south-east corner, but the nearest spare sets are 10 to 80 um away.
  The gates are therefore taken first, each nearest to the middle of its
  register and port buffer, in three passes in order of distance: 15 gates
  that serve as NOR2 (NOR2x1, or AOI22x1 and OAI22x1 with paired inputs) within
  25 um, taking the register's QN and the flag; 8 pairs of a NAND2 and an
  inverter within 45 um, taking the buffer's old input (the bit) and the flag's
  complement; and 14 more NOR2 at any distance (up to 80.1 um). Each port
  buffer's input moves to its gate.
* The prefetch flag: the free spare flop nearest to a leaf of the prefetch
  registers, with bit 250 at its D; it holds the flag.
* The output flag, cloned: one spare flop beside each group of gates of one
  spare set whose flag inputs come to at most 8 pins, so that each QN drives
  its group directly; 10 clones. Each clone holds the complement of the flag
  (the RTL's ``output_kept``), so that its QN is the flag for the NOR2 gates,
  and the group of NAND2 gates takes the complement from an inverter beside
  it. Clones that held the flag, with an inverter before each group of NOR2
  gates, cost about 75 ps at the ports (-54.2 ps in a trial). Sign-off's
  equivalence check handles cloned registers; it found no partner for flag
  flops whose polarity differed from their RTL register's (a first build with
  ``output_stale`` in the RTL and a second with the prefetch flag inverted),
  and pairs these.
* The select ``prefetch_valid ? prefetch flag : bit 250`` from three NAND2 on
  the complements of the prefetch flag (its QN) and of bit 250, which gives the
  complement of the next flag at every clone's D.
* Clocks and scan: each flag flop's clock pin moves from its ``clk_core`` leaf
  to the nearest leaf of its register's clock gate (``u_egress.u_output_gate``
  or ``u_prefetch_gate``), so that it loads when its register loads and the
  select needs no enable. The gated leaves clock about 30 ps before the
  ``clk_core`` leaves at the fast corner, and a flop far from its leaf clocks
  later. Left in its scan chain, a moved flop shifted into or from a neighbour
  on another leaf, and in trials that missed hold by up to 7.7 ps. So each
  moved flop leaves its chain, whose two sides join, and enters the chain after
  the nearest design flop of its new leaf. 11 clock pins and 27 scan inputs
  move; the chains keep their lengths, and the scan shift check passes on the
  routed netlist (below).
* The compare over kind and last, as before (34 gates), whose last gate drives
  a buffer that writes bit 250 in place of its tie cell.
* The late flag, its clear and the status read, as before.

The patch takes 125 of the cluster's 672 free spares: 38 NAND2x1, 32 NOR2x1,
14 OAI22x1, 13 AOI22x1, 10 INVx2, 5 XNOR2x1 as inverters, 1 BUFx2 and 12
SDFHx1 (10 clones, the prefetch flag and the late flag). It moves 83 pins: 37
port buffer inputs, 6 inputs on the scan path that the moved flops left, 27
scan inputs, 11 clock pins, the SRAM pin and ``read_data[24]``'s D. The
mapping stage's simulation of 512 patterns checks bit 250 against the compare,
each flag's D against the select, each moved clock pin against its clock
gate's output, each cleared port against its register and clone, and every
other endpoint against revision A, except the 22 scan inputs on the changed
scan links, which the scan shift check covers::

    eco: cleared bits: 29 NOR2 gates (14 beyond 25.0 um), 8 NAND2 and inverter pairs within 45.0 um
    eco: 125 gates, 10 clones of the output flag
    eco: 11 spare flops moved to gated leaves and restitched, 22 scan inputs on changed links
    eco: simulation of 512 patterns (116 stale partials, 251 stale words picked for the output register, 22 clears, 9 status reads) matches revision B at 22099 endpoints

The rewire stage touched 295 nets, the router ended with 0 violations, the
slew and capacitance report is empty, and the instance check passed::

    eco: 103160 instances, names, masters, locations and orientations as in revision A

``make check-xor`` compared the merged GDS files of both levels::

    xor agg_bank: PASS, 13 front-end layers equal
    xor agg_cluster: PASS, 13 front-end layers equal

Timing
~~~~~~

Worst slack in ps of the changed paths, setup at the slow corner and hold at
the fast one, on extracted wires: revision A from its final SPEF, revision B
from the rewire stage's extraction. "cleared" are the 37 ports, "stale_bit" the
SRAM pin of bit 250, "compared" the SRAM pins of the bits that feed the
compare, "flags" the D pins of the prefetch flag and the clones.

=========  =======  =======  ======  ======
endpoints  setup A  setup B  hold A  hold B
=========  =======  =======  ======  ======
cleared    266.2    19.9     49.1    60.8
stale_bit  --       73.5     --      117.0
compared   423.0    396.7    21.8    47.3
status     539.4    457.8    43.0    67.8
flags      --       387.0    --      112.7
flag       --       488.7    --      64.0
=========  =======  =======  ======  ======

The whole cluster reads::

    revision A  eco: setup WNS 47.4 ps TNS 0.0 ps (slow), hold WNS 10.9 ps (fast), 0 failing endpoints
    revision B  eco: setup WNS 19.9 ps TNS 0.0 ps (slow), hold WNS 7.4 ps (fast), 0 failing endpoints

The worst hold path of revision B (7.4 ps) is a design path into
``output_data[9]``, whose leaf now also clocks three flag flops. The cleared
ports' worst path (``m_axis_tdata[101]``, +19.9 ps) runs from the clone
``spare_47_1`` to an OAI22 serving as NOR2 in another set (``spare_21_8``),
44.0 um from the point it was wanted at.

Own checks on the revision B netlists (``make revision-b-checks``): scan shift
through all 21 chains of the cluster and 4 of the bank, the four-state run of
the routed netlists, and flat timing in both modes pass (figures under
Sign-off).

Sign-off
--------

``make signoff`` of a clean checkout of commit d16495a (``PNR_THREADS=4``,
``SIGNOFF_CORES=10``, ``--record``) rebuilt revision A, built revision B on it
and ran all four sign-off configurations, the XOR of both levels and the own
checks on revision B's netlists. Every step passed (``runs/signoff/`` holds
the excerpts)::

    SIGNOFF PASS agg_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS agg_cluster_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    xor agg_bank: PASS, 13 front-end layers equal
    xor agg_cluster: PASS, 13 front-end layers equal
    signoff revision B: every step passed

The revision B cluster's run held revision A's placement, base layers, pins,
pin order and outline (``frozen``, 5 of 5), read no cell added, removed, moved
or resized and 381 nets rerouted (``goals``), proved the netlist equal to the
resynthesised patched RTL and to the RTL (``equiv`` and ``rtl``, 6 of 6 each,
with no point left to random runs), and gave setup +55.9 ps at SS and hold
+7.1 ps at FF in both modes, with no slew or capacitance miss. The flow's
rewire stage read the same layout at +19.9 ps setup on the cleared ports; the
sign-off figure is the worst over the whole cluster. Its bench, gate-level
simulation, LVS, DRC, drop and mutant checks passed too. Revision A's runs in
the same make call repeated their figures (bank +89.1 ps and +10.5 ps, cluster
+55.8 ps and +7.1 ps), and the revision B bank's repeated its own (+58.1 ps,
+10.4 ps).

The own checks on revision B: scan shift through all chains of both levels,
the four-state run of the routed netlists, and flat timing in both modes
passed; flat timing func read setup +1.4 ps at the slow corner, on the cleared
ports, and hold +7.4 ps at the fast one.

The run before this one, at commit 435c2c7 with the second mapping, failed the
cluster on slack (-283.3 ps, 37 endpoints), electrical (34 slew misses, worst
611 ps) and structure (a configuration fault, ``reg_wdata[24]`` listed as read,
corrected since).

On the 2.5:1 outline
--------------------

Release 1.1 moves the cluster's egress SRAMs to a column east of bank 3 (Cluster
outline at 2.5:1), so the cluster's mapping and rewire stages ran again on the
new revision A layout, before the outline was taken and on every layout after
it. The scripts are the ones above, with one change: the final layout gives 12
clones of the output flag, more than the 10 pins that one new gate may drive,
so the select's last NAND2 is doubled and each copy drives the clones of its
half, ordered by place. The bank's ECO is unchanged and gives the same patch.

The first mapping on the new layout read the stale flag's path at -66.0 ps
estimated and, after rewire, -134.9 ps: the compare spanned the beat register
from x = 321 to 556 um, and the macro tree clocked SRAM 3 about 60 ps ahead of
the beat register. Revision A now places the compared beat bits together with
two spare sets beside them, and gives the egress SRAMs leaf buffers of their
own near the flip-flops' arrival (record of the outline change). Four spare sets
at the cleared sum bits in the channel keep the clearing gates beside their
bits. On the final layout the mapping reads::

    eco: 696 free spares
    eco: cleared bits: 29 NOR2 gates (0 beyond 25.0 um), 8 NAND2 and inverter pairs within 45.0 um
    eco: 129 gates, 12 clones of the output flag
    eco: the most loaded new gate (spare_51_1_QN) drives 9 pins
    eco: 13 spare flops moved to gated leaves and restitched, 29 scan inputs on changed links

    endpoints      setup A  setup B est       hold A   hold B est
    cleared         307.2        208.9         38.1         44.0
    stale_bit          Inf         82.8          Inf        177.9
    compared        268.5        263.9        106.2        109.5
    status          550.1        452.4         43.9         62.6
    flags             Inf        395.3          Inf         72.7
    flag              Inf        364.2          Inf         33.4

The median spare stands 6.4 um from where it was wanted (13.3 um at 1.0), the
farthest 38.7 um (80.1 um). In ``make signoff`` of commit bd88049 the compare's
last NOR2x1 drove 117 um to the one buffer on the way to SRAM 3, and its slew
of 326 ps failed sign-off's electrical check (limit 320 ps); every other check
of all four configurations passed. The compare now drives two spare buffers, a
third and two thirds of the way. The rewire stage keeps all 92,297 instances,
touches 306 nets and reads setup +13.9 ps (the stale flag's path into SRAM 3)
and hold +10.7 ps on extracted wires.

``make signoff`` of a clean checkout of commit 72a6b69 (``PNR_THREADS=4``,
``SIGNOFF_CORES=14``, ``--record``) then passed every step::

    SIGNOFF PASS agg_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS agg_cluster_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    xor agg_bank: PASS, 13 front-end layers equal
    xor agg_cluster: PASS, 13 front-end layers equal
    signoff revision B: every step passed

The revision B cluster read setup +39.0 ps at SS and hold +9.4 ps at FF, held
revision A's placement, base layers, pins and outline (``frozen``, 5 of 5) and
proved its netlist equal to the patched RTL (``equiv`` and ``rtl``). Every own
check passed on revision B's layouts: scan shift, the four-state netlist run,
flat timing (func: setup +13.9 ps at SS on the stale flag's path, hold +9.1 ps
at FF), the clock check at three corners (492.0 ps, skew 85.2 ps at SS), SLVT
share (17.8%) and the spare check, which reports 129 of the cluster's 696 spare
cells used (14 flip-flops) and 53 of the bank's 588.

Open
----

* The separate equivalence tool gives no verdict on the final revision B cluster, nor on the bank
  (tools notes, Revision B equivalence); sign-off's two equivalence checks
  prove both.
