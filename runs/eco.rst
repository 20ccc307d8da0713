ECO and step register placement of the cluster
===============================================

The whole sign-off of the cluster at 057eed6 failed on two counts, slew and
setup, and the bank passed. The run record below starts from that layout,
rebuilt with ``make pnr-bank-route pnr-bank-views pnr-cluster-route
BANK_VIEW_SOURCE=route`` in a build folder of its own. The rebuilt route DEF
was identical to the one that sign-off had judged, and the flow's routed
report showed the same setup path::

    fail slew/func/SS: 6 pins over; worst load_slew11389/A 0.4394 ns (at most 0.32), _19002_/B1 0.438 ns (at most 0.32)
    fail setup/func/SS: -0.024345 ns (at least 0), u_reg_core.record_step$_DFF_P_/QN to u_reg_core.u_record_count.value[31]$_DFF_P_/D; 2 of 10894 endpoints miss
    route: setup WNS -6.1 ps TNS -6.1 ps (slow), hold WNS 13.3 ps (fast), 1 failing endpoints, 23863 cells, 6.5% SLVT

Slew
----

All six pins are on one net (``_06618_``), an ``INVx1`` driving 26 fF across
the strip. The flow never saw it, because its SDC holds ``scan_mode`` at 0 and
the timer gives no slew to a net that case analysis makes constant. Sign-off
checks the limit on that net anyway. With ``scan_mode`` freed, the flow's own
check read the same six pins at 411 to 412 ps against 320 ps.

The new ECO stage (``make pnr-cluster-eco``) reads the routed database with
the extracted SPEF of each corner, frees ``scan_mode`` for ``repair_design``
only, and then runs setup repair and hold repair. Only new and resized cells
are legalized (every other cell is locked for the run), the wires of the
touched nets are removed, and the router lays them again after an incremental
global route. The cluster's final DEF, GDS, netlist and picture now come from
this stage.

Its first version repaired hold at the flow's 25 ps margin and added 3,519
hold buffers for 233 endpoints that sign-off already passes. We set the ECO's
hold margin to 5 ps instead, which covers the 4 ps by which the flow reads
hold better than sign-off at the fast corner (13.3 against 9.5 ps). The ECO
then resized one cell and buffered one net for slew, changed one cell for
setup and added 53 hold buffers (60 cells, 120 nets rerouted, no routing
violations).

Setup
-----

The ECO alone raised the flow's routed setup slack to +5.4 ps, but sign-off
still read -13.4 ps on the same path. The cause is placement. The step
registers of the register block stood at the east end of the strip (x = 548
um), next to the egress that raises the events, while their counters sat near
x = 234 um. Every step register feeds the carry chain of a 32-bit counter, so
the 300 um wire and its three buffers (190 ps) came on top of the longest path
in the block.

Placement now moves each step register (``u_reg_core.*_step``) to the centre
of its counter's cells right after global placement, and the legalizer
places it nearby. The logic in front of a step register is only a few gates
deep, so the long wire costs little there. The setting is
``flow(cell_pulls)`` in the cluster's configuration, and the placement log
lists every pull.

Results
-------

Flow figures are from the flow's timing reports (setup at the slow corner,
hold at the fast one). Sign-off figures are from ``signoff run
signoff/agg_cluster.toml --only slack,electrical,routing,placement,parasitics,clocks``.

=====================  ===========  ===========  ============  ======================
figure                 057eed6      ECO only     step pull     step pull and ECO
=====================  ===========  ===========  ============  ======================
flow setup, routed     -6.1 ps      +5.4 ps      +26.2 ps      +26.2 ps
flow hold, routed      +13.3 ps     +17.8 ps     +18.7 ps      +18.7 ps
flow slew misses       6            0            0             0
cells                  23,863       23,917       22,774        22,776
sign-off setup         -24.3 ps     -13.4 ps                   +37.2 ps
sign-off hold          +9.5 ps      +17.3 ps                   +19.3 ps
sign-off slew misses   6            0                          0
=====================  ===========  ===========  ============  ======================

With the step registers in place, the tree stage read +11.1 ps (against +3.1
ps before) and the routed cluster needed 1,089 fewer cells, most of them hold
and repair buffers. The ECO then had two cells to change.

Open points
-----------

* Sign-off passed placement, parasitics, routing and clocks, and every slack
  and electrical item but the pending rows for the cluster's slew and setup.
  Those rows name misses that no longer occur, so the run still ends in
  SIGNOFF FAIL until they are removed::

      fail pending/setup/func/SS: nothing fails under the pending row agg_cluster:slack:setup/func/SS: remove the row
      figures: ... setup_slack_ns=0.037175 hold_slack_ns=0.019301
* Only the checks named above were run on these layouts. The whole sign-off
  (equivalence, gate-level simulation, drc, lvs, drop and the rest) was not
  run, nor the flow's own checks and the clock check.
* The route stage itself still repairs with ``scan_mode`` held, so a slew
  miss on a net behind it is only caught in the ECO.
* The trunk's double-width rule, which the clock tree record put off until
  these paths were short, was not tried again.
