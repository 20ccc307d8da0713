Bank size and WAYS
==================

The plan estimates the bank at about 26,000 cells and lets ``WAYS`` move between 2
and 4 after trial synthesis. We synthesized the bank at each value (``make
ways-trial``, slow corner, 1.0 GHz, commit 10afcdc of the bank RTL) and counted
cells with the scan-ready flip-flops:

====  ======  ==========  ======================  =========
WAYS  cells   flip-flops  area, cells and macros  SLVT share
====  ======  ==========  ======================  =========
2     9,747   3,643       not recorded            3.7%
3     11,409  4,126       not recorded            3.4%
4     13,447  4,607       13,364 um2              4.0%
====  ======  ==========  ======================  =========

No allowed value comes near 26,000, and 4 comes nearest, so ``WAYS`` stays at its
planned 4. The table then holds 1,024 entries a bank and 4,096 in the cluster, the
capacity that the throughput figures assume. The estimate was high because the
plan counted the merge and forwarding logic at about twice what synthesis built;
we add nothing to reach it. The top's own logic came to 11,444 cells (5,061
flip-flops) against its estimate of 15,000.

The locked limits hold 52,000 cells for the bank and 30,000 for the top. These
are the size check's ceilings, set at twice each level's own estimate because
synthesis settings alone move a count by about half, and not a planned size.
