Layout bring-up of the bank and the cluster
===========================================

These runs took both levels from the first synthesized netlists through
placement, clock tree and detailed routing. The last runs had a bank of 13,447
cells (4,607 flops) and a cluster top of 11,436 cells (5,061 flops). Every figure below is from ``make pnr-bank-timing`` and
``make pnr-cluster-timing-all`` with the bank views taken from the routed bank
(``BANK_VIEW_SOURCE=route``), at the slow corner for setup and the fast corner
for hold, in func mode.

Select nets at placement
------------------------

The first placed bank missed setup by 325.8 ps on 172 endpoints. The worst
paths started at the B3 source select of the lookup stage and ended in the
merge stage. The placer had strung the select's fanout of several hundred bits
as five buffers in series, which took 370 ps before the first mux::

     35   27.7   84.4   42.5  151.6 ^ _16195_/Y (INVx4_ASAP7_75t_SL)
     25   18.5   99.0   97.0  248.5 ^ rebuffer972/Y (BUFx3_ASAP7_75t_R)
      6   18.1   72.2   49.2  297.8 ^ rebuffer964/Y (BUFx3_ASAP7_75t_SL)
     37   28.1   71.1   64.5  362.2 ^ rebuffer966/Y (BUFx5_ASAP7_75t_SL)
     37   28.3   94.8  106.1  468.3 ^ rebuffer965/Y (BUFx5_ASAP7_75t_R)
     46   35.4   72.0   51.2  519.5 ^ rebuffer968/Y (BUFx6f_ASAP7_75t_SL)

A setup repair after detailed placement rebuilds such nets as trees. The scan
enable had the same fault on a larger scale, so it gets a tree of its own
(16 sinks a buffer, three levels) built from its bare sinks, and the placer is
kept off that net.

Pins and stacked SRAMs at detailed routing
------------------------------------------

With the pins on the core edge, the router left 57 faults, all at y = 0 between
the south pins and the bottom VSS rail. A margin of four rows (1.08 um) between
die and core on the pin sides brought that to 4 faults. These sat at the seam of
the two table SRAMs of each column, where the wire to the lowest pin of the
upper SRAM came too close to the obstruction of the lower one. A 0.48 um gap
between the two SRAMs of a column cleared them.

SRAM clock pins
---------------

The plan clocks the SRAMs about 30 ps ahead of their flops. We tried moving
each SRAM clock pin from its leaf buffer to the net that feeds that buffer. The
SRAMs of the upper slot then ran 13 to 64 ps behind the flops that launch into
them, because their clock pins sit at the top of the columns, and hold repair
needed 1,680 buffers against 947 for a balanced tree. The flow keeps the
balanced tree. Larger clock buffers (BUFx8 to BUFx24) and clusters of 30 sinks
took the bank's insertion from 332 to 295 ps.

Extracted timing
----------------

The first routed reports read 112 to 139 ps of setup slack. Extraction alone
does not hand its result to the timer, so those reports ran without parasitics.
The routed stage now writes a SPEF file and reads it for each corner.

Sign-off electrical check
-------------------------

A partial sign-off run on the routed bank (``--only
slack,electrical,clocks,placement,routing``) failed electrical on two points.
Seven ports met logic with no buffer between (``cmd_valid``, ``rec_ready``,
``rst_core_n``, ``scan_out[0]`` and more), and two hold buffers drove 331 and
324 ps of slew against a 320 ps limit. Placement now puts a buffer on every
port after the chains are stitched, and slew and load are repaired after each
hold repair. The second run passed all five checks.

Clock wire rule at the cluster
------------------------------

The routed cluster missed setup by 58.8 ps on 8 paths from the head buffer of
bank 0 (``read_select``) to the merge's beat register, which had met by 2.8 ps
after the clock tree. The capture clock arrived 80 ps before the launch clock
(60 ps of it shared), where the tree had put them 5 ps apart on estimated wires.
The tree builder balances on plain wire estimates, and the upper half of the
trunk carried its double-width, double-spacing rule, which the estimate does
not see. The routed skew was 88 ps, and the tree repair on the routed cluster
undid its only round. Without the rule the routed cluster met setup by 20.1 ps
with the same tree.

Results
-------

================================  =============  =============
figure                            before         after
================================  =============  =============
bank placed WNS                   -325.8 ps      +76.4 ps
bank router faults                57             0
bank clock insertion (slow)       332 ps         295 ps
bank hold buffers at the tree     1,680          947
bank sign-off electrical items    10 of 13       13 of 13
================================  =============  =============

The insertion and hold buffer figures are from the runs that compared the tree
settings. Port buffers later moved the bank's insertion to 314 ps.

=========================  ==========  ==========  ==========  ===========
level and stage            setup WNS   setup TNS   hold WNS    cells
=========================  ==========  ==========  ==========  ===========
bank, placed               +76.4 ps    0           +1.1 ps     15,755
bank, clock tree           +38.6 ps    0           +14.4 ps    19,785
bank, routed               +39.9 ps    0           +19.1 ps    20,443
cluster, placed            +33.7 ps    0           +4.0 ps     15,871
cluster, clock tree        +2.8 ps     0           +18.3 ps    20,010
cluster, routed            +20.1 ps    0           +18.1 ps    23,566
=========================  ==========  ==========  ==========  ===========

Hold before the clock tree is read on ideal clocks and is not repaired there.
Both routed levels have no router faults. Sign-off read the routed bank at 49.7
ps of setup and 15.5 ps of hold slack. On the routed cluster the bank clock pins
see the clock at 283 to 302 ps and the top's latest register at 618 ps.

Open points
-----------

* The cluster's trunk has no double-width rule, which the plan asks for,
  until the tree builder can balance with it.
* The bank's own insertion (288 ps mean, 314 ps latest) is over its 230 ps
  share, and the cluster's latest register (618 ps) over the 595 ps cap. The
  18 clock gates of the bank need two levels of their own and the tree waits
  for them everywhere.
* The flow's constraints time ``scan_en`` and ``scan_mode`` at 1 GHz. Their
  paths into the banks fail by about 100 ps in the cluster's flow-mode reports
  and draw repair effort that func and scan mode do not need.
* The cluster's cell count grows by half from placement to routing (15,871 to
  23,566), mostly hold buffers (3,798 at the clock tree and 2,758 at global
  route). Which paths take them is not yet analyzed.
* The GDS leaves the fake SRAMs as empty cells, and DRC and LVS have not been
  run on it. The bank views for the cluster come from the routed bank's
  estimated wires, not from extraction.
