Runs
====

One row for each run that decided something. Setup is at the slow corner and hold
at the fast corner, in func mode, from the flow's reports unless the stage says
sign-off. Overflow counts global-route cells over capacity, DRC the router's
markers after detailed routing. Records give the report lines behind each row.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - first synthesis, WAYS 2 to 4
     - bank
     - synthesis
     - +0.5 (estimate)
     -
     -
     -
     -
     - 13,447
     - ``ways_trial.rst``
   * - first placement
     - bank
     - placement
     - -325.8
     -
     -
     -
     -
     -
     - ``layout_bring_up.rst``
   * - select nets rebuilt as trees
     - bank
     - placement
     - +76.4
     - 0
     - +1.1 (ideal clock)
     -
     -
     - 15,755
     - ``layout_bring_up.rst``
   * - pins on the core edge
     - bank
     - detailed route
     -
     -
     -
     -
     - 57
     -
     - ``layout_bring_up.rst``
   * - pin margin, SRAM gap
     - bank
     - detailed route
     - +39.9
     - 0
     - +19.1
     - 1
     - 0
     - 20,443
     - ``layout_bring_up.rst``
   * - trunk with double-width rule
     - cluster
     - detailed route
     - -58.8
     -
     -
     -
     - 0
     -
     - ``layout_bring_up.rst``
   * - trunk without the rule
     - cluster
     - detailed route
     - +20.1
     - 0
     - +18.1
     -
     - 0
     - 23,566
     - ``layout_bring_up.rst``
   * - first whole sign-off
     - bank
     - sign-off
     - +49.7
     - 0
     - +15.5
     -
     - 0
     - 20,443
     - ``signoff_first_pass.rst``
   * - first whole sign-off, without drc
     - cluster
     - sign-off
     - +14.6
     - 0
     - +17.0
     -
     - 0
     - 23,566
     - ``signoff_first_pass.rst``
   * - SLVT tree, SRAM taps
     - bank
     - detailed route
     - +60.8
     - 0
     - +14.7
     -
     - 0
     - 19,703
     - ``clock_tree.rst``
   * - SLVT tree, SRAM taps
     - cluster
     - detailed route
     - +38.1
     - 0
     - +16.6
     - 85
     - 0
     - 22,319
     - ``clock_tree.rst``
   * - make signoff, clean checkout of 057eed6
     - bank
     - sign-off, SIGNOFF PASS
     - +87.9
     - 0
     - +16.3
     -
     - 0
     - 19,916
     - ``signoff/agg_bank.txt``
   * - make signoff, clean checkout of 057eed6
     - cluster
     - sign-off, FAIL (slack, electrical)
     - -24.3
     - -28.5
     - +9.5
     -
     - 0
     - 24,179
     - ``signoff/agg_cluster.txt``
   * - ECO stage and step registers by their counters (partial sign-off)
     - cluster
     - sign-off slack, electrical, routing
     - +37.2
     - 0
     - +19.3
     -
     - 0
     - 22,776
     - ``eco.rst``
