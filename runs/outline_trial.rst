Cluster outline trial, 2.5:1
============================

The specification asks for a cluster of about 2.5:1, and the frozen outline is
571.2 x 251.1 um (2.27:1). The strip under the banks could not be lowered while
it held the four egress SRAMs (28 um tall), so we tried the outline once with
the SRAMs moved out of the strip. The trial takes them to a column east of bank
3, 5 um from the bank, mirrored so that their pins face a 16.5 um channel of
rows along the east edge. The column starts at the banks' south edge, so the
strip runs under it and the write data come up from the merge. The egress pins
may stand on the east edge from the strip to the top of the column. They were
placed between y = 33 and 123 um, and the placer put the output and prefetch
registers in the channel between the SRAM pins and the egress pins. With 880
rows the strip drops from 42.8 to 30.3 um of rows and the die becomes 596.1 x
238.7 um, 2.50:1 and 142,266 um2, under the 143,500 um2 ceiling. Pins, scan pin
groups and the clock pin at the southwest corner keep their rules.

.. image:: ../doc/images/outline_trial.png

Both outlines were built from the same netlists and routed bank views at
d4b3a6a. The present outline's placement was run again in this build folder
(``make pnr-cluster-place`` with the frozen settings) and matched the earlier
build of that commit exactly, so its tree stage is the earlier one. After the
trial the present outline was rebuilt through the ECO stage, again with
identical reports. The trial ran ``make pnr-cluster-check`` and
``make pnr-cluster-cts``. Setup is at the slow corner from the flow's reports::

    place: setup WNS 78.1 ps TNS 0.0 ps (slow), hold WNS 3.7 ps (fast), 0 failing endpoints, 15802 cells, 4.0% SLVT
    place: setup WNS 73.1 ps TNS 0.0 ps (slow), hold WNS -2.7 ps (fast), 0 failing endpoints, 16633 cells, 4.5% SLVT

The first line is the present outline and the second the trial. For global
route, a scratch script loaded each database with its clock tree and ran the
route stage's global route with the same layers, corners and 0.25 adjustment. It
reproduced the route stage's first congestion count on the present outline. The
count of placed endpoints under 100 ps comes from timing each placed database
again as the flow's report does. The cut figures count route guides that cross a
vertical gcell boundary between the die's south edge and the banks. The banks
block M1 to M6, so only M2, M4 and M6 cross such a cut. The router's usage adds
its 25% reserve and blockages to the wires.

Results
-------

===================================  ===================  ===================
figure                               2.27:1 (present)     2.50:1 (trial)
===================================  ===================  ===================
die                                  571.2 x 251.1 um     596.1 x 238.7 um
die area                             143,418 um2          142,266 um2
strip of rows                        42.8 um              30.3 um
placed setup WNS, TNS                +78.1 ps, 0          +73.1 ps, 0
placed endpoints under 100 ps        49                   90
setup after the tree                 +11.1 ps             +12.1 ps
cells after the tree                 19,586               20,264
edges over the adjusted capacity     973 (990 tracks)     19 (19 tracks)
edges over the track count           0                    0
global route wire length             445,378 um           480,323 um
busiest cut                          x = 327.8 um         x = 321.5 um
===================================  ===================  ===================

The busiest cut lies under the west part of bank 2 in both outlines, where the
merge's head buffers of banks 0 and 1 sit (x = 300 to 410 um), and not at the
corner of banks 0 and 1 that the plan names. That corner's cut carries 527 wires
in both outlines.

=====  ============  ============  =============  ============  ============  =============
layer  tracks, 2.27  wires, 2.27   router, 2.27   tracks, 2.50  wires, 2.50   router, 2.50
=====  ============  ============  =============  ============  ============  =============
M2     1,182         273 (23%)     839 (71%)      857           284 (33%)     738 (86%)
M4     950           438 (46%)     673 (71%)      689           445 (65%)     621 (90%)
M6     713           266 (37%)     561 (79%)      517           271 (52%)     489 (95%)
all    2,845         977 (34%)     2,073 (73%)    2,063         1,000 (48%)   1,848 (90%)
=====  ============  ============  =============  ============  ============  =============

At the busiest cut, five gcells of the present outline exceed the adjusted
capacity (two on M2, one on M4, two on M6) and none of the trial's do. Of the
present outline's 973 edges, 617 lie between x = 300 and 340 um. The trial's 19
lie between x = 298 and 368 um.

Decision
--------

The outline stays 2.27:1. Global route passed at the strip's worst cut, and the
trial's congestion is lower than the present outline's, but placed setup fell by
5.0 ps. The new worst path runs from the read select of bank 1's head to the
partial-ready flag of bank 0's lane (+96.9 ps in the present outline, +73.1 ps
in the trial). Both runs time it through 20 stages of logic with no long wire.
In the trial it takes a parallel branch whose AO32 drives 3.5 fF (1.8 fF in the
present outline), and it loses a few picoseconds on most other stages. The trial
also doubles the endpoints within 100 ps of the clock. Placed setup did not
hold, so we did not route the trial.

What is unchecked or would need work if the outline is taken up again:

- The trial's floorplan check failed on spares. In the spare tile at the foot of
  the SRAM column (23,1), repair had sized one of the two SDFHx1 spares up to
  SDFHx2.
- Routed timing, hold, DRC and the supply drop of the trial were not run. The
  grid stage found every supply shape connected, with the SRAM column on its own
  macro grid.
- The trial added 831 placed cells and 8% of global route wire length. We did
  not find out how much of that comes from the egress wires and how much from
  spare sets in the new channel.

The outline was taken up again for release 1.1 and closed at both revisions
(Cluster outline at 2.5:1).
