1.1 GHz trial
=============

The 1.1 GHz grade has the same RTL, outlines and pins as release 1.2, with
``clk_core`` at 909 ps and the port budgets cut to the same share of the
period (ingest 455 ps, watermark 365 ps, egress 410 ps, bank ports 365 ps).
For the trial we synthesized and laid out both levels at 909 ps with release
1.2's flow unchanged (``make GRADE=1100``, commit 6c9dca1, ``PNR_THREADS=4``)
and read the worst setup path of each group of the design at every stage
(``make pnr-bank-groups pnr-cluster-groups``, slow corner, func mode, flow
extraction). The only other change was the egress SRAMs' clock tap search,
which acts after placement.

Bank
----

The bank meets 909 ps without help. Its worst path at placement has +46.0 ps
(the command queue's read pointer into the walker), and the ECO ends at
+88.1 ps. Revision B's patch paths into ``u_merge.b4_data`` have +54.8 ps at
placement and reach the 125 ps that the ECO keeps for them.

==========  ===========  =========================================================
group       placement    worst path
==========  ===========  =========================================================
inputs      +150.6       ``par_ready`` to the partials' store
outputs     +267.3       partials' valid to ``par_valid``
patch       +54.8        lookup's source to ``u_merge.b4_data[149]``
merge       +382.5       reset synchronizer to the merge
lookup      +48.4        issue's set to the lookup's write flag
pipeline    +46.0        command queue read pointer to the walker's bucket
==========  ===========  =========================================================

Cluster
-------

The cluster missed in every stage, by 24 ps after routing:

===============  ========  ========  =============  ========  ========  ========
                 place     tree      global route   route     ECO       recovery
===============  ========  ========  =============  ========  ========  ========
setup WNS (ps)   -76.3     -94.4     -100.6         -23.9     -24.0     -22.8
failing ends     2         3         128            3         3         3
===============  ========  ========  =============  ========  ========  ========

Worst path by group (ps):

============  ======  ======  ======  =======================================================
group         place   tree    ECO     worst path at the ECO
============  ======  ======  ======  =======================================================
inputs        +141.2  +27.1   +19.6   ``s_axis_tvalid`` to the ingest skid's used flags
outputs       -76.3   -94.8   +37.7   core reset synchronizer to ``m_axis_tvalid``
patch         +53.9   +98.3   +96.9   late step to the late counter (kept at 65 ps)
egress read   +556.9  +488.5  +500.3  egress SRAM read data to the output register
egress        +145.8  +122.1  +55.7   merge's beat valid to the egress store
to banks      +173.8  +141.0  +123.6  merge heads' ready to the bank pins
from banks    +201.2  +126.9  +112.0  bank event pins to the register block
steering      +27.9   +131.6  +96.5   ingest records to the steering commands
merge         +21.3   +33.4   -3.5    bank 1 head's read select to ``beat_data[148]``
registers     -5.0    +53.2   +53.5   sample step to the sample counter's carry
other         +103.7  +127.6  +119.5  steering to bank 3's repeater
============  ======  ======  ======  =======================================================

What each group needs:

* The flow's own mode leaves ``scan_en`` free, and timed its paths into the
  banks' scan enable pins at the functional period: -24.0 ps in every routed
  stage, against bank 3. The path exists only in scan mode, which sign-off
  times at 10 ns. It also stopped the ECO's setup repair, which left the
  merge path at -3.5 ps untouched. The flow mode must give it the scan
  period.
* Outputs: the reset synchronizer sits in the middle of the strip, 300 um
  from the egress pins, and placement's buffering of its wire to
  ``m_axis_tvalid`` cost 545 ps on ideal clocks. Routing and the tree bring it
  to +37.7 ps. Nothing further.
* Merge: the capture register of ``beat_data`` is clocked 70 ps earlier than
  the head's read select with the 5% derates on 450 ps of insertion, less
  35.6 ps of common path. The path needs the ECO's repair. The merge heads
  need not move for it (below).
* Inputs: ``s_axis_tvalid`` keeps +19.6 ps after the ECO's hold repair at the
  ports, which the repair has to leave alone.
* Egress SRAM reads have 500 ps to spare at 909 ps, so their clock lead
  serves the write side's hold and nothing else. Their writes from
  ``beat_data`` have +55.7 ps.
* Revision B's patch paths keep their margins (65 ps at the late counter, 125
  ps at the bank's ``b4_data``).

The trial reports are in the build (``build/grade_1100/LEVEL/STAGE.groups.rpt``)
and the closure steps in the run record *1.1 GHz speed grade*.
