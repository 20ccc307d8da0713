Revision B metal-only ECO of the bank
=====================================

Revision B changes the bank's merge so that a sample carrying the stale marker
(0x8000_0000) updates only ``last`` (Interface Specification, section Revision
B). We applied it to the routed revision A bank with spare cells and new
wiring only. Every figure below comes from one set of runs in a build folder of
its own, on the present revision A layout (``make pnr-gds BANK_VIEW_SOURCE=route``
found it up to date)::

    make PNR_THREADS=4 BANK_VIEW_SOURCE=route eco-b-bank-map eco-b-bank eco-b-bank-views \
      build/revision_b/agg_bank/final.gds build/revision_b/agg_bank/xor.rpt
    make PNR_THREADS=4 eco-b-equiv-bank

The bank is functionally done and routes clean, but it misses setup by 639 ps
at the slow corner, so it cannot be taped out as it stands. The cluster's part
of revision B (partial widening and the sticky late flag) has not been started.

Patch
-----

The stale test is a 32-input AND over the QN outputs of the B3 value registers,
with bit 31 taken inverted. We then force five signals to 0 while
the marker is present. Each new gate is given the nearest free spare by query,
and the signals are found by simulating the routed netlist, not by name.

=========================  =====  ==========================================  =====
signal                     gates  what is done                                pins
=========================  =====  ==========================================  =====
stale marker               33     AND tree, NAND2 and NOR2 levels, and an     --
                                  inverter for each polarity
count carry-in             2      ``old_count[0]`` gated into the carry        3
                                  logic, bit 0 of the new count from an
                                  XNOR2 of ``old_count[0]`` and the marker
sum sign                   2      the value's bit 31 gated for loads that      38
                                  end on the sum only
first_load                 2      gated at its root                            3
min select                 2      the compare ``value < old_min`` gated        1
max select                 2      ``take_max`` gated at its root               1
=========================  =====  ==========================================  =====

The sum sign needs care. The min and max logic reads bit 31 of the value
together with the compare (``max[31]`` is ``take_max | old_max[31]`` while the
value is negative), so gating every load of that bit broke ``max[31]``. Only
the loads whose fanout ends on the sum take the gated bit.

Before anything is written, the mapping stage simulates 512 patterns (164 with
the marker) on revision A and on the patched netlist. It requires the five
fields to keep their old value on a marker and every other endpoint to be
unchanged, which held at all 20,436 endpoints.

Spares
------

The patch takes 43 of the bank's 480 free spares: 16 NAND2x1, 6 OAI22x1 as
NAND2, 12 NOR2x1, 3 AOI22x1 as NOR2, 4 INVx2 and 2 XNOR2x1, one of them as an
inverter. The median distance from the point a gate was wanted at to its spare
is 12.3 um and the largest is 48.8 um. The compare sits under the B3 value
registers along the south edge, where the 24 um grid gives far too few cells.

======  ===========  ====  ======  =====
region  master       free  wanted  short
======  ===========  ====  ======  =====
value   NAND2x1      6     19      17
value   NOR2x1       6     7       5
value   INVx2        3     1       0
merge   NAND2x1      18    3       2
merge   NOR2x1       18    6       4
merge   INVx2        9     4       2
merge   XNOR2x1      9     1       0
======  ===========  ====  ======  =====

"Short" counts the gates whose spare lies more than 10 um from where it was
wanted. To keep such a patch within 10 um, revision A's spare placement would
need about 17 more NAND2x1 and 5 more NOR2x1 beside the B3 value registers,
and 2 NAND2x1, 4 NOR2x1 and 2 INVx2 more in the merge.

Routing and checks
------------------

The rewire stage reconnects the spares with odb, removes the wires of the 97
touched nets and routes them again after an incremental global route. The
router's passes went from 5 to 4 to 0 violations, and its DRC report is empty.
The stop on a pin without access point, which other routed ECOs met, did not
occur. Before writing anything, the stage compares name,
master, location, orientation and status of every instance with revision A
and stops on any difference::

    eco: 75079 instances, names, masters, locations and orientations as in revision A

An XOR of the two GDS files (``strmxor``) found differences only on GDS layers
20 to 60 (M2 to M7 and their vias). Every layer up to V0, and M1 as well, is
the same as in revision A. The new LEF is byte for byte the old one.

The equivalence check of the routed revision B netlist against the patched RTL
passed (exit 0, 184 s), with ``scan_en`` held at 0 and registers compared
freely, as for revision A. Unlike revision A's check, this one needs the reset
(``rst_core_n`` low for 4 cycles of ``clk_core``). Without it the run gave no
answer (exit 2), since no relation between the registers was found, both with
and without the hints of revision A's synthesis. The claim therefore holds
from that reset on.

Timing
------

Slack of the changed paths in ps, on extracted wires. Revision A's figures are
from its route SPEF, and revision B's from the rewire stage's extraction.

=========  ==========  ==========  =========  =========
endpoints  setup A     setup B     hold A     hold B
=========  ==========  ==========  =========  =========
count      76.8        -468.0      41.9       41.9
min        117.6       -335.0      46.0       45.8
max        100.2       -480.3      49.7       49.7
sum        90.0        -639.0      50.0       50.0
first      170.2       -397.7      51.8       51.9
=========  ==========  ==========  =========  =========

The whole bank reads ``setup WNS -639.0 ps TNS -58048.6 ps (slow), hold WNS
17.2 ps (fast), 161 failing endpoints`` against +76.8 ps before. The marker
test alone takes about 640 ps at SS. Its six levels of x1 spares sit 10 to 50
um apart, and each stage costs 110 to 140 ps. The gated sign then drives 24
adder pins from one NOR2x1 (300 ps) ahead of the adder.

Two changes would be needed, and both touch revision A:

* Compute the marker a cycle earlier, from the D side of the B3 value
  registers, and hold it in a spare flop. The gates would then run in the B2
  to B3 cycle, and only one gate level would stay in front of the merge. The
  equivalence job would need a mode that accepts the extra register, such as
  ``settled``.
* Densify the spares as in the table above, and add x2 NAND2 and NOR2 to the
  set, so that the gated sign can drive its loads.

Open
----

* Setup of the revision B bank fails by 639 ps.
* The cluster's patch (partial widening, late flag register, status bit 24) is
  not mapped, so the cluster has no revision B layout, GDS or XOR yet.
* No sign-off run was made on revision B.
