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
   * - hold repair at 14 ps, bank ECO stage at 10 ps
     - bank
     - ECO stage
     - +71.8
     - 0
     - +11.5
     -
     - 0
     - 17,342
     - ``closure.rst``
   * - hold repair at 14 ps, cluster ECO stage at 5 ps
     - cluster
     - ECO stage
     - +30.9
     - 0
     - +9.9
     -
     - 0
     - 20,440
     - ``closure.rst``
   * - trunk with double width and spacing
     - cluster
     - ECO stage
     - +45.0
     - 0
     - +8.9
     -
     - 0
     - 20,673
     - ``closure.rst``
   * - outline 2.5:1, egress SRAMs east of bank 3
     - cluster
     - placement
     - +73.1
     - 0
     - -2.7 (ideal clock)
     - 19 edges
     -
     - 16,633
     - ``outline_trial.rst``
   * - hold repair at 5 ps before routing, bank
     - bank
     - ECO stage
     - +72.3
     - 0
     - +11.3
     -
     - 0
     - 16,463
     - ``closure.rst``
   * - spare sets packed, 5 ps / 10 ps hold margins
     - bank
     - ECO stage
     - +54.1
     - 0
     - +10.9
     -
     - 0
     - 17,205
     - ``spare_cells.rst``
   * - spare sets packed, 5 ps / 10 ps hold margins
     - cluster
     - ECO stage
     - +37.7
     - 0
     - +7.2
     -
     - 0
     - 18,401
     - ``spare_cells.rst``
   * - clock taps on the pin's own clock
     - bank
     - ECO stage
     - +76.5
     - 0
     - +11.4
     -
     - 0
     - 17,073
     - ``closure.rst``
   * - clock taps on the pin's own clock
     - cluster
     - ECO stage
     - +47.4
     - 0
     - +10.9
     -
     - 0
     - 20,164
     - ``closure.rst``
   * - make signoff, clean checkout of 76c6439
     - bank
     - sign-off, SIGNOFF PASS
     - +89.1
     - 0
     - +10.5
     -
     - 0
     - 17,319
     - ``closure.rst``
   * - make signoff, clean checkout of 76c6439
     - cluster
     - sign-off, FAIL (record: a stale pending row)
     - +55.8
     - 0
     - +7.1
     -
     - 0
     - 20,600
     - ``closure.rst``
   * - revision B ECO on the signed-off layout
     - bank
     - rewire stage
     - +41.4
     - 0
     - +11.3
     -
     - 0
     - 17,073
     - ``revision_b_eco.rst``
   * - make signoff, clean checkout of 96a875b
     - bank
     - sign-off, SIGNOFF PASS
     - +89.1
     - 0
     - +10.5
     -
     - 0
     - 17,319
     - ``signoff/agg_bank.txt``
   * - make signoff, clean checkout of 96a875b
     - cluster
     - sign-off, SIGNOFF PASS
     - +55.8
     - 0
     - +7.1
     -
     - 0
     - 20,600
     - ``signoff/agg_cluster.txt``
   * - revision B ECO, compare after the lane multiplexer
     - cluster
     - rewire stage
     - -664.8
     -
     - +10.9
     -
     - 0
     -
     - ``revision_b_eco.rst``
   * - revision B ECO, compare after the beat register
     - cluster
     - rewire stage
     - -327.6
     - -8,903.8
     - +10.9
     -
     - 0
     -
     - ``revision_b_eco.rst``
   * - make signoff, clean checkout of 435c2c7
     - bank
     - sign-off, SIGNOFF PASS
     - +89.1
     - 0
     - +10.5
     -
     - 0
     - 17,319
     - excerpt replaced by the run at d16495a
   * - make signoff, clean checkout of 435c2c7
     - cluster
     - sign-off, SIGNOFF PASS
     - +55.8
     - 0
     - +7.1
     -
     - 0
     - 20,600
     - excerpt replaced by the run at d16495a
   * - make signoff, clean checkout of 435c2c7, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +58.1
     - 0
     - +10.4
     -
     - 0
     - 17,319
     - excerpt replaced by the run at d16495a
   * - make signoff, clean checkout of 435c2c7, revision B
     - cluster
     - sign-off, FAIL (slack, electrical, structure)
     - -283.3
     - -6,821
     - +10.9 (flow)
     -
     - 0
     - 20,600
     - excerpt replaced by the run at d16495a
   * - revision B ECO, flag in the buffer word, one flag flop a group, clocks left on clk_core
     - cluster
     - rewire stage
     - -98.8
     - -708.8
     - +10.9
     -
     - 0
     -
     - ``revision_b_eco.rst``
   * - revision B ECO, flag flops on the clock gates' leaves, clones holding both polarities
     - cluster
     - rewire stage
     - +23.1
     - 0
     - +7.3
     -
     - 0
     -
     - ``revision_b_eco.rst``
   * - the same, sign-off run
     - cluster
     - sign-off, FAIL: equiv and rtl (no partner for the flag flops); slack and electrical met, failed only on their stale pending rows
     -
     -
     -
     -
     -
     -
     - ``revision_b_eco.rst``
   * - revision B ECO, clones holding the flag with an inverter before each NOR2 group
     - cluster
     - rewire stage
     - -54.2
     - -597.9
     - +7.6
     -
     - 0
     -
     - ``revision_b_eco.rst``
   * - revision B ECO, final: clones holding the complement (output_kept), restitched
     - cluster
     - rewire stage
     - +19.9
     - 0
     - +7.4
     -
     - 0
     -
     - ``revision_b_eco.rst``
   * - make signoff, clean checkout of d16495a
     - bank
     - sign-off, SIGNOFF PASS
     - +89.1
     - 0
     - +10.5
     -
     - 0
     - 17,319
     - excerpt replaced by the run at 72a6b69
   * - make signoff, clean checkout of d16495a
     - cluster
     - sign-off, SIGNOFF PASS
     - +55.8
     - 0
     - +7.1
     -
     - 0
     - 20,600
     - excerpt replaced by the run at 72a6b69
   * - make signoff, clean checkout of d16495a, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +58.1
     - 0
     - +10.4
     -
     - 0
     - 17,319
     - excerpt replaced by the run at 72a6b69
   * - make signoff, clean checkout of d16495a, revision B
     - cluster
     - sign-off, SIGNOFF PASS
     - +55.9
     - 0
     - +7.1
     -
     - 0
     - 20,600
     - excerpt replaced by the run at 72a6b69
   * - 2.5:1 outline, SRAMs stacked at 28 um
     - cluster
     - route stage stopped: 416 SRAM pins off the M4 tracks (DRT-0073)
     -
     -
     -
     -
     -
     -
     - ``outline_change.rst``
   * - 2.5:1 outline, repeaters pulled without their drivers
     - cluster
     - ECO stage
     - -37.6
     - -216.0
     - +10.9
     -
     -
     - 22,553
     - ``outline_change.rst``
   * - 2.5:1 outline, repeaters with their drivers, SRAM stack gap
     - cluster
     - ECO stage
     - +1.4
     - 0
     - +10.8
     -
     - 0
     - 22,984
     - ``outline_change.rst``
   * - the same, revision B rewire (SRAMs on the macro tree)
     - cluster
     - rewire stage
     - -15.8
     - -15.8
     - +10.9
     -
     -
     - 22,984
     - ``outline_change.rst``
   * - one clock leaf for the four egress SRAMs, sign-off slack alone
     - cluster
     - sign-off slack, FAIL: m_axis_tready to close_step
     - -11.2
     -
     - +6.8
     -
     -
     -
     - ``outline_change.rst``
   * - the same with the ECO's 30 ps setup margin, sign-off without DRC and mutants
     - cluster
     - sign-off, FAIL: ir 3.06% at the SRAM clock leaf
     - +44.0
     -
     - +6.4
     -
     -
     -
     - ``outline_change.rst``
   * - ECO setup margin 30 ps, hold margin 10 ps more on port paths, a leaf per SRAM
     - cluster
     - ECO stage; flat timing and sign-off slack pass
     - +31.7
     - 0
     - +11.0
     -
     - 0
     - 20,730
     - ``outline_change.rst``
   * - make signoff, clean checkout of bd88049
     - bank
     - sign-off, SIGNOFF PASS
     - +89.1
     - 0
     - +10.5
     -
     - 0
     - 17,319
     - ``outline_change.rst``
   * - make signoff, clean checkout of bd88049
     - cluster
     - sign-off, SIGNOFF PASS
     - +39.5
     - 0
     - +9.4
     - 125 edges over adjusted capacity, 0 over tracks
     - 0
     - 20,509
     - ``outline_change.rst``
   * - make signoff, clean checkout of bd88049, revision B
     - cluster
     - sign-off, FAIL: electrical, slew 326 ps at the stale flag's buffer (limit 320 ps)
     - +38.6
     - 0
     - +9.4
     -
     - 0
     - 20,509
     - ``outline_change.rst``
   * - make signoff, clean checkout of 72a6b69
     - bank
     - sign-off, SIGNOFF PASS
     - +89.1
     - 0
     - +10.5
     -
     - 0
     - 17,319
     - ``signoff/agg_bank.txt``
   * - make signoff, clean checkout of 72a6b69
     - cluster
     - sign-off, SIGNOFF PASS
     - +39.5
     - 0
     - +9.4
     - 125 edges over adjusted capacity, 0 over tracks
     - 0
     - 20,509
     - ``signoff/agg_cluster.txt``
   * - make signoff, clean checkout of 72a6b69, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +58.1
     - 0
     - +10.4
     -
     - 0
     - 17,319
     - ``signoff/agg_bank_revb.txt``
   * - make signoff, clean checkout of 72a6b69, revision B
     - cluster
     - sign-off, SIGNOFF PASS
     - +39.0
     - 0
     - +9.4
     -
     - 0
     - 20,509
     - ``signoff/agg_cluster_revb.txt``
   * - scan chains in leaf order
     - bank
     - ECO stage
     - +39.6
     - 0
     - +12.0
     -
     - 0
     - 16,363
     - ``scan_leaf_order.rst``
   * - scan chains in leaf order
     - cluster
     - ECO stage
     - +38.2
     - 0
     - +11.0
     -
     - 0
     - 18,999
     - ``scan_leaf_order.rst``
   * - scan in leaf order, 62 ps tree, hold repair without padding (working build)
     - bank
     - ECO stage
     - +56.9
     - 0
     - +11.4
     -
     - 0
     - 16,102
     - ``power_recovery.rst``
   * - scan in leaf order, 62 ps tree, hold repair without padding (working build)
     - cluster
     - ECO stage
     - +31.7
     - 0
     - +11.5
     -
     - 0
     - 19,218
     - ``power_recovery.rst``
   * - recovery stage to 30 ps, sign-off ``--only slack`` (working build)
     - cluster
     - sign-off timing, FAIL: setup -6.4 ps on a recovered chain to bank 3's repeater
     - -6.4
     -
     - +10.4
     -
     -
     - 18,580
     - ``power_recovery.rst``
   * - make signoff, clean checkout of a1f5bd8 (stopped)
     - bank
     - sign-off, FAIL: electrical (slew 487 ps after recovery), clocks (68.0 ps at a spare flop)
     - +85.9
     - 0
     - +10.6
     -
     - 0
     - 16,468
     - ``power_recovery.rst``
   * - make signoff, clean checkout of 33952bc
     - bank
     - sign-off, SIGNOFF PASS
     - +88.7
     - 0
     - +11.2
     -
     - 0
     - 16,746
     - ``signoff/agg_bank.txt``
   * - make signoff, clean checkout of 33952bc
     - cluster
     - sign-off, SIGNOFF PASS
     - +35.1
     - 0
     - +11.1
     - 16 edges over adjusted capacity
     - 0
     - 18,997
     - ``signoff/agg_cluster.txt``
   * - make signoff, clean checkout of 33952bc, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +43.7
     - 0
     - +11.2
     -
     - 0
     - 16,746
     - ``signoff/agg_bank_revb.txt``
   * - make signoff, clean checkout of 33952bc, revision B
     - cluster
     - sign-off, SIGNOFF PASS
     - +38.0
     - 0
     - +11.2
     -
     - 0
     - 18,997
     - ``signoff/agg_cluster_revb.txt``
   * - 1.1 GHz trial, release 1.2's flow (6c9dca1)
     - bank
     - recovery
     - +73.3
     - 0
     - +12.1
     -
     -
     - 16,636
     - ``grade_1100_trial.rst``
   * - 1.1 GHz trial, release 1.2's flow (6c9dca1)
     - cluster
     - recovery, 3 failing ends (``scan_en`` in the flow's mode)
     - -22.8
     - -33.8
     - +11.4
     -
     -
     - 18,710
     - ``grade_1100_trial.rst``
   * - 1.1 GHz, open extractor, no extra derates
     - cluster
     - recovery
     - +8.4
     - 0
     - +9.2
     -
     -
     - 18,662
     - ``grade_1100.rst``
   * - 1.1 GHz, ECO hold repair keeps the setup margin
     - cluster
     - recovery
     - +26.0
     - 0
     - +9.1
     -
     -
     - 18,665
     - ``grade_1100.rst``
   * - 1.1 GHz, working build at abd9957, sign-off
     - bank
     - sign-off: record only (no row yet)
     - +31.8
     - 0
     - +10.9
     -
     - 0
     - 16,534
     - ``grade_1100.rst``
   * - 1.1 GHz, working build at abd9957, sign-off
     - cluster
     - sign-off: levels and record only
     - +26.1
     - 0
     - +9.1
     -
     - 0
     - 19,071
     - ``grade_1100.rst``
   * - 1.1 GHz, revision B mapping of 1be866d
     - bank
     - revision B rewire, 94 failing ends
     - -166.1
     - -7,624.5
     - +11.4
     -
     -
     - 16,121
     - ``grade_1100.rst``
   * - 1.1 GHz, revision B mapping of b8dde9a
     - bank
     - revision B rewire, 38 failing ends (open)
     - -37.8
     - -755.6
     - +11.5
     -
     -
     - 16,121
     - ``grade_1100.rst``
   * - make signoff, clean checkout of d5f54f0
     - bank
     - sign-off, SIGNOFF PASS
     - +33.1
     - 0
     - +10.8
     -
     - 0
     - 16,527
     - ``grade_1100.rst``
   * - make signoff, clean checkout of d5f54f0
     - cluster
     - sign-off, SIGNOFF PASS; own flat timing and clock check FAIL
     - +30.1
     - 0
     - +6.0
     -
     - 0
     - 18,826
     - ``grade_1100.rst``
   * - make signoff, clean checkout of d5f54f0, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +4.5
     - 0
     - +10.9
     -
     - 0
     - 16,527
     - ``grade_1100.rst``
   * - make signoff, clean checkout of d5f54f0, revision B
     - cluster
     - sign-off, SIGNOFF PASS
     - +25.2
     - 0
     - +6.8
     -
     - 0
     - 18,826
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of d5f54f0
     - bank
     - sign-off, SIGNOFF PASS
     - +31.6
     - 0
     - +3.9
     -
     - 0
     - 16,366
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of d5f54f0
     - cluster
     - sign-off, SIGNOFF PASS
     - +31.0
     - 0
     - +10.8
     -
     - 0
     - 18,806
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of d5f54f0, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +15.9
     - 0
     - +4.3
     -
     - 0
     - 16,366
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of d5f54f0, revision B
     - cluster
     - sign-off, FAIL: minimum period of the revision B bank's view (-3.4 ps)
     - +31.3
     - 0
     - +10.9
     -
     - 0
     - 18,806
     - ``grade_1100.rst``
   * - 1.1 GHz, revision B mapping of ec12c2e on d5f54f0's bank
     - bank
     - revision B rewire, 0 failing ends
     - +14.0
     - 0
     - +11.4
     -
     -
     -
     - ``grade_1100.rst``
   * - 1.0 GHz, working build of 131e80c
     - cluster
     - own checks: flat timing PASS, clock check FAIL (skew 101.7 ps)
     - +31.6 (flat)
     - 0
     - +10.6 (flat)
     -
     -
     -
     - ``grade_1100.rst``
   * - 1.1 GHz, working build of 131e80c
     - cluster
     - own checks: flat timing and clock check PASS
     - +30.5 (flat)
     - 0
     - +5.2 (flat)
     -
     -
     -
     - ``grade_1100.rst``
   * - 1.0 GHz, 131e80c with a trunk rule of double spacing alone
     - cluster
     - own checks: flat timing and clock check PASS (skew 92.4 ps)
     - +30.3 (flat)
     - 0
     -
     -
     -
     -
     - ``grade_1100.rst``
   * - 1.1 GHz, 131e80c with a trunk rule of double spacing alone
     - cluster
     - own checks FAIL: a clock net at 136.7 ps after the ECO stage, whose tree moves were then unguarded (not traced further), flat timing
     - -60.7 (flat)
     - -4,230.4
     - +25.0 (flat)
     -
     -
     -
     - ``grade_1100.rst``
   * - 1.0 GHz, 131e80c with bank 0 on its heads' mean
     - cluster
     - own checks FAIL: the ECO read a clock net at 140.7 ps on the wires of its moved driver and moved four more tree buffers (step 11), flat timing
     - -141.0 (flat)
     - -585.6
     - +25.6 (flat)
     -
     -
     -
     - ``grade_1100.rst``
   * - 1.0 GHz, 7f33e1c with bank 0's lag -5 ps
     - cluster
     - own clock check FAIL: skew 106.3 ps, bank pins 31.0 ps apart
     - 
     - 
     - 
     -
     -
     - 
     - ``grade_1100.rst``
   * - 1.0 GHz, 7f33e1c with the tree built again without the data paths
     - cluster
     - own clock check FAIL: skew 84.8 ps, four top tree pins over 62 ps (70.7 ps at a clock gate) after the ECO's moves
     -
     - 
     - 
     -
     -
     - 
     - ``grade_1100.rst``
   * - 1.0 GHz, and the ECO sizes tree drivers first
     - cluster
     - own clock check FAIL: skew 98.4 ps, bank pins 24.1 ps apart, six top tree pins over 62 ps
     - 
     - 
     - 
     -
     -
     - 
     - ``grade_1100.rst``
   * - 1.0 GHz, and the ECO's moves judged at the slew aim on estimated wires
     - cluster
     - own clock check FAIL: skew 86.6 ps, five top tree pins over 62 ps (65.3 ps)
     - +49.4 (ECO)
     - 
     - 
     -
     -
     - 
     - ``grade_1100.rst``
   * - 1.0 GHz, and moves judged at 80% of the limit (5bca11f)
     - cluster
     - own checks: clock check PASS (skew 86.9 ps), flat timing PASS; power 298.2 mW (signoff run --only power)
     - +31.6 (flat)
     - 0
     - +10.6 (flat)
     -
     -
     - 18,502
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 7f33e1c
     - bank
     - sign-off, SIGNOFF PASS
     - +32.2
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 7f33e1c
     - cluster
     - sign-off, FAIL: power goal (298.43 mW); own clock check FAIL (skew 101.7 ps)
     - +33.2
     - 0
     - +10.6
     -
     - 0
     - 18,837
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 7f33e1c, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +4.6
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 7f33e1c, revision B
     - cluster
     - sign-off, SIGNOFF PASS; own clock check FAIL (skew 102.0 ps)
     - +31.7
     - 0
     - +10.6
     -
     - 0
     - 18,837
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 7f33e1c
     - bank
     - sign-off, SIGNOFF PASS
     - +32.3
     - 0
     - +5.8
     -
     - 0
     - 16,380
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 7f33e1c
     - cluster
     - sign-off, SIGNOFF PASS; every own check PASS
     - +32.4
     - 0
     - +10.7
     -
     - 0
     - 18,778
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 7f33e1c, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +28.8
     - 0
     - +5.6
     -
     - 0
     - 16,380
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 7f33e1c, revision B
     - cluster
     - sign-off, SIGNOFF PASS; every own check PASS
     - +27.0
     - 0
     - +10.7
     -
     - 0
     - 18,778
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 9290a4a
     - bank
     - sign-off, SIGNOFF PASS
     - +32.2
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 9290a4a
     - cluster
     - sign-off, SIGNOFF PASS (298.20 mW); every own check PASS (skew 86.9 ps)
     - +33.6
     - 0
     - +10.6
     -
     - 0
     - 18,908
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 9290a4a, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +4.6
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``grade_1100.rst``
   * - make signoff, clean checkout of 9290a4a, revision B
     - cluster
     - sign-off, SIGNOFF PASS; every own check PASS (skew 87.0 ps)
     - +32.3
     - 0
     - +10.6
     -
     - 0
     - 18,908
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 9290a4a
     - bank
     - sign-off, SIGNOFF PASS
     - +32.3
     - 0
     - +5.8
     -
     - 0
     - 16,380
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 9290a4a
     - cluster
     - sign-off, SIGNOFF PASS; every own check PASS; the final DEFs of 7f33e1c byte for byte
     - +32.4
     - 0
     - +10.7
     -
     - 0
     - 18,778
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 9290a4a, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +28.8
     - 0
     - +5.6
     -
     - 0
     - 16,380
     - ``grade_1100.rst``
   * - make signoff-1100, clean checkout of 9290a4a, revision B
     - cluster
     - sign-off step stopped by the out-of-memory killer; run again alone on the same build: SIGNOFF PASS; every own check PASS
     - +27.0
     - 0
     - +10.7
     -
     - 0
     - 18,778
     - ``grade_1100.rst``
   * - trial build of 1c4e5c6 (new top RTL), recovery stage
     - cluster
     - recovery stage; 1.0 GHz, sign-off power 298.32 mW
     - +30.4
     - 0
     - +10.4
     -
     -
     - 18,550
     - ``rtl_mends.rst``
   * - trial build of 1c4e5c6, 1.1 GHz, recovery stage
     - cluster
     - recovery stage
     - +30.9
     - 0
     - +11.1
     -
     -
     - 18,643
     - ``rtl_mends.rst``
   * - make signoff steps at f4bfe3a, build of a clean checkout of 1c4e5c6
     - bank
     - sign-off, SIGNOFF PASS; every own check PASS
     - +32.2
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``rtl_mends.rst``
   * - make signoff steps at f4bfe3a, build of a clean checkout of 1c4e5c6
     - cluster
     - sign-off, SIGNOFF PASS; every own check PASS
     - +30.6
     - 0
     - +10.3
     -
     - 0
     - 18,958
     - ``rtl_mends.rst``
   * - make signoff steps at f4bfe3a, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +4.6
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``rtl_mends.rst``
   * - make signoff steps at f4bfe3a, revision B
     - cluster
     - sign-off, SIGNOFF PASS; every own check PASS
     - +30.2
     - 0
     - +9.6
     -
     - 0
     - 18,958
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at f4bfe3a, build of a clean checkout of 1c4e5c6
     - bank
     - sign-off, SIGNOFF PASS
     - +32.3
     - 0
     - +5.8
     -
     - 0
     - 16,380
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at f4bfe3a, build of a clean checkout of 1c4e5c6
     - cluster
     - sign-off, SIGNOFF PASS; own flat timing FAIL (hold -0.7 ps inside bank 3), every other own check PASS
     - +31.2
     - 0
     - +5.8
     -
     - 0
     - 19,051
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at f4bfe3a, revision B
     - bank
     - sign-off, SIGNOFF PASS
     - +28.8
     - 0
     - +5.6
     -
     - 0
     - 16,380
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at f4bfe3a, revision B
     - cluster
     - sign-off, SIGNOFF PASS; own flat timing FAIL (hold -0.7 ps inside bank 3)
     - +28.3
     - 0
     - +6.2
     -
     - 0
     - 19,051
     - ``rtl_mends.rst``
   * - sign-off steps at ad0d37c (bench class over the locked model), same builds
     - bank
     - sign-off, SIGNOFF PASS at both grades in both revisions
     - +32.2
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``rtl_mends.rst``
   * - sign-off steps at ad0d37c, same builds
     - cluster
     - sign-off runs stopped or unfinished at the session's end; the 1.0 GHz run passed all but drc, mutants and the checks after them
     -
     -
     -
     -
     -
     -
     - ``rtl_mends.rst``
   * - cluster ECO with the scan inputs' port margin (705d7ce), 1.0 GHz
     - cluster
     - recovery stage; flat timing +30.6 / +10.5 ps
     - +30.6
     - 0
     - +10.5
     -
     -
     - 18,550
     - ``rtl_mends.rst``
   * - cluster ECO with the scan inputs' port margin (705d7ce), 1.1 GHz
     - cluster
     - recovery stage; flat timing +30.3 / +10.9 ps (-0.7 ps hold before)
     - +30.3
     - 0
     - +10.9
     -
     -
     - 18,649
     - ``rtl_mends.rst``
   * - make signoff steps at 15fb051, 1.0 GHz
     - cluster
     - sign-off electrical FAIL in both revisions (4 pins of the scan_mode tree over the 320 ps slew limit, worst 327.3 ps); runs stopped
     -
     -
     -
     -
     -
     -
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at 15fb051
     - bank, cluster
     - SIGNOFF PASS in both revisions; own clock check FAIL (skew 102.5 and 103.4 ps against 100 ps)
     -
     -
     -
     -
     -
     -
     - ``rtl_mends.rst``
   * - recovery with the second slew repair (ffdab6f), 1.0 GHz
     - cluster
     - recovery stage; 0 pins over a slew or load limit, 3 cells resized
     - +30.6
     - 0
     - +10.5
     -
     -
     - 18,550
     - ``rtl_mends.rst``
   * - make signoff steps at ffdab6f
     - bank
     - sign-off, SIGNOFF PASS in both revisions
     - +32.2
     - 0
     - +11.4
     -
     - 0
     - 16,529
     - ``rtl_mends.rst``
   * - make signoff steps at ffdab6f
     - cluster
     - sign-off, SIGNOFF PASS in both revisions; every own check PASS
     - +31.6
     - 0
     - +10.5
     -
     - 0
     - 18,958
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at ffdab6f
     - bank
     - sign-off, SIGNOFF PASS in both revisions
     - +32.3
     - 0
     - +5.8
     -
     - 0
     - 16,380
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at ffdab6f
     - cluster
     - sign-off, SIGNOFF PASS in both revisions; own clock check FAIL (skew 102.5 and 103.4 ps against 100 ps), every other own check PASS
     - +30.4
     - 0
     - +10.9
     -
     - 0
     - 19,057
     - ``rtl_mends.rst``
   * - ECO with the bank pin bound (1adde8e), 1.1 GHz
     - cluster
     - recovery stage; bank 0's delay chain in RVT, bank pins 23.8 ps apart before the ECO and 15.1 ps after; flat skew 90.0 ps
     - +25.4
     - 0
     - +11.1
     -
     -
     - 18,648
     - ``rtl_mends.rst``
   * - make signoff steps at 1adde8e
     - cluster
     - sign-off, SIGNOFF PASS in both revisions; every own check PASS (the layout of ffdab6f)
     - +31.6
     - 0
     - +10.5
     -
     - 0
     - 18,958
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at 1adde8e
     - cluster
     - sign-off, SIGNOFF PASS in both revisions; every own check PASS (flat skew 90.0 and 90.3 ps)
     - +25.5
     - 0
     - +11.1
     -
     - 0
     - 19,056
     - ``rtl_mends.rst``
   * - make signoff and make signoff-1100 steps at 1adde8e
     - bank
     - sign-off, SIGNOFF PASS in both revisions at both grades (the layouts of 1c4e5c6)
     - +32.2 / +32.3
     - 0
     - +11.4 / +5.8
     -
     - 0
     - 16,529 / 16,380
     - ``rtl_mends.rst``
   * - ECO with a second setup round (8d7b3bc), 1.1 GHz
     - cluster
     - recovery stage; the second round resized 1 cell and rerouted 2 nets (ECO +23.6 to +43.1 ps); flat skew 90.9 ps
     - +31.6
     - 0
     - +11.0
     -
     -
     - 18,648
     - ``rtl_mends.rst``
   * - make signoff-1100 steps at 8d7b3bc
     - cluster
     - sign-off, SIGNOFF PASS in both revisions; every own check PASS
     - +31.9
     - 0
     - +11.0
     -
     - 0
     - 19,056
     - ``rtl_mends.rst``
