Extraction against sign-off
===========================

At release 1.2 the recovery stage and the cluster's ECO judge setup with late
derates 5% above the constraints', because sign-off read long nets heavier than
the flow did. We compared the two extractions on release 1.2's routed cluster
and bank (the ``recover`` layouts, which are the final ones), net by net and on
the worst paths.

Cause
-----

Both extractions use the kit's ``rcx_patterns.rules``. The cut resistances were
not the difference. Sign-off sets them in the database before it extracts, and
in the flow the router's ``set_layer_rc -via`` (from ``setRC.tcl``) already
stores the same values there. A least-squares fit of each net's resistance to
its wiring in the DEF gives about 16 ohm a via and the same ohms per micron on
every layer for both files, and total resistance agrees within 1.2%.

The capacitance differs in two ways. The router's extraction cuts each wire into
pieces of under 50 ohm and spreads the capacitance evenly over them, while
sign-off keeps one resistor per straight segment and puts most of its
capacitance, couplings included, on the segment's far node. On a 25.6 um M6
segment of ``net3977`` (223 ohm) sign-off puts 2.38 fF on the far node and
0.73 fF on the near one. Sign-off also reads M6 and M7 heavier and M2 lighter:

=========  ================  ================
layer      flow (fF/um)      sign-off (fF/um)
=========  ================  ================
M2         0.205             0.164
M3         0.126             0.118
M6         0.157             0.171
M7         0.113             0.121
=========  ================  ================

These are fits over the cluster's nets longer than 2 um. Short nets come out
lighter at sign-off (about 18% under 5 um). The four long buffered nets on the
worst cluster path are 7 to 15% heavier there, with Elmore delays 16 to 39%
higher. None of the router's extraction options brought its result to sign-off's.
``-cc_model 10``, ``-context_depth 5``, ``-coupling_threshold 0.1`` and ``-engine
legacy`` left the totals unchanged, ``-max_res 100000`` still had the worst path
3.4% early, and the older versions of ``set_extraction_version`` 3.9%.

Fix
---

``read_extraction`` now writes the stage's DEF and runs the open extractor that
sign-off runs, with the same rules and the via resistances of ``setRC.tcl``
converted to ohms (``flow/lib/extract.tcl``). On both release 1.2 layouts the
SPEF that it writes equals sign-off's ``SS.spef`` below the header. Sign-off's
``TT.spef`` and ``FF.spef`` are the same file as ``SS.spef``, so the fast corner
needs nothing more. Note that ``setRC.tcl`` has no value for V9, which sign-off
sets to 6.3 ohm. No signal is routed above M7, so this makes no difference.

Results
-------

The worst 20 setup endpoints of each level were timed at the slow corner in func
mode, with the SDC as the flow reads it. Each SPEF was read in its own session of
the router's timer. The error is that of the data arrival time against
sign-off's SPEF.

=======  ============================  ==========  ==========  ===================
level    SPEF                          mean error  worst       mean slack change
=======  ============================  ==========  ==========  ===================
cluster  router's extraction           -1.99%      -3.90%      10.5 ps optimistic
cluster  open extractor                0.00%       0.00%       0
bank     router's extraction           +1.09%      +1.63%      10.4 ps pessimistic
bank     open extractor                0.00%       0.00%       0
=======  ============================  ==========  ==========  ===================

The largest miss was the spare scan link into ``spare_25_0/SI``, a long net on
M6 (arrival 1300.5 ps with the router's SPEF, 1353.4 ps with sign-off's).

With the new SPEF, the extra 5% on the late derates costs the worst 20 paths
48.3 ps of slack on average (58.8 ps at most) on the cluster and 44.8 ps
(47.0 ps at most) on the bank. The cluster's worst slack goes from +35.3 to
-23.5 ps, and the bank's from +83.5 to +39.7 ps. The derates are still in the
configurations.

The bank's recovery stage was run once with the new proc from release 1.2's
ECO database, and it finished in 49.6 s with a peak of 1.27 GB. No level was
rebuilt from synthesis, and the 1.1 GHz grade was not run.
