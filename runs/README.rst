Runs
====

One row per run of the flow, newest last. WNS and TNS are setup at SS (slow corner, 5% derates,
uncertainties, ideal clocks before the tree and propagated after it, placement parasitics); hold is the worst hold slack at
FF with ideal clocks, which means little before the tree. Cells and area are from synthesis
(standard cells and macros, before scan and repair buffers). Every figure rests on the typical-only
SRAM views with their 10% derate, so timing through the SRAMs is an estimate.

``signoff.csv`` is written by ``signoff run --record``: the main figures of the last recorded run of
each level, which the check ``record`` compares later runs against: r24's block figures since that run
(renewed with ``--record --only slack,routing`` and ``--only constrained`` after its resumed run),
r17's before it (renewed with ``--record --only`` after that run), r12's before that. The ``bfw_eco1`` and
``bfw_pair_eco1`` rows are r27's, from the first sign-off runs of ECO 1. The ``exceptions`` and
``max_delays_ns`` figures of ``bfw`` and ``bfw_pair``, and the ``exceptions`` figures of ``bfw_eco1``
and ``bfw_pair_eco1``, were renewed on r29's build with ``--record --only exceptions``, once the
shift constraints had dropped their case analysis on ``test_mode`` (8 to 7 at the block, 6 to 5 at
the pair).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01 <r01_trial.rst>`_
     - 0242408
     - global placement
     - -500.9
     - -361.4
     - -7.6
     - not routed
     - not routed
     - 86,090
     - 17,927
   * - `r02 <r02_pipelined.rst>`_
     - d08fea8
     - global placement
     - -203.4
     - -24.1
     - -12.2
     - not routed
     - not routed
     - 74,553
     - 16,847
   * - `r03 <r03_abc_area.rst>`_
     - d08fea8
     - global placement
     - -31.3
     - -0.87
     - -12.8
     - not routed
     - not routed
     - 75,612
     - 16,658
   * - `r04 <r04_place_detail.rst>`_
     - d08fea8
     - detailed placement
     - -0.8
     - -0.004
     - 0.1
     - not routed
     - not routed
     - 75,107 placed
     - 17,434
   * - `r05 <r05_cts.rst>`_
     - d08fea8
     - clock tree, repaired
     - -30.0 (functional), -65.6 (scan enable)
     - -9.9 (all paths)
     - 19.7
     - not routed
     - not routed
     - 85,256 placed
     - 18,362
   * - `r06 <r06_route_first_tree.rst>`_
     - d08fea8
     - global routing (failed, overflow)
     - not read
     - not read
     - not read
     - 1 on M6
     - not routed
     - 85,256 placed
     - 18,362
   * - `r07 <r07_slvt_tree.rst>`_
     - d08fea8
     - global routing and repair; detailed routing stopped (DRT-0255)
     - -0.3 after the tree, -88.5 at global routing
     - -0.7 ns after the tree, -7.2 ns at global routing
     - 19.7 after the tree, -41.6 at global routing
     - 0
     - stopped in iteration 0
     - 84,930 placed (before repair at global routing)
     - not read
   * - `r08 <r08_slew_limit.rst>`_
     - d08fea8
     - global routing and setup repair (stopped)
     - -1.6 after the tree, -68.6 at global routing
     - -6.2 ns after the tree, -9.3 ns at global routing
     - 19.6 after the tree
     - 0
     - not routed
     - not read
     - not read
   * - r09
     - d08fea8
     - detailed routing of r07's global route with the two stacked SRAMs moved onto the M4 tracks by hand
       (not reproducible from a commit); stopped when the machine was replaced, no results kept
     - not read
     - not read
     - not read
     - 0
     - 27,954 after iteration 0
     - not read
     - not read
   * - `r10 <r10_corrected_floorplan.rst>`_
     - 1cac39b
     - global routing and repair; detailed routing stopped for memory
     - -0.5 after the tree, -34.4 at global routing
     - -0.5 ns after the tree, -1.8 ns at global routing
     - 18.8 after the tree, -10.2 at global routing
     - 0
     - stopped in iteration 0
     - 75,612
     - 16,658
   * - `r11 <r11_routed.rst>`_
     - 8e6948b
     - detailed routing (0 violations), GDS, `signoff` of both levels (finished without the ECO); the
       ECO's detailed routing stopped twice (DRT-1231)
     - -0.1 after the tree, -48.6 at global routing, -128.0 routed (SS, extracted)
     - -0.2 ns after the tree, -6.9 ns routed (211 endpoints)
     - 19.8 after the tree, -34.6 routed (FF)
     - 0
     - 0
     - 75,679
     - 16,665
   * - `r12 <r12_eco.rst>`_
     - 8e6948b
     - three ECO rounds on r11's routing (0 violations after each), GDS, `signoff` of both levels
       recorded
     - -75.6 after round 1, -21.2 after round 2, -8.95 after round 3 (SS, extracted)
     - -11.07 ns, -0.086 ns, -0.025 ns (342, 13 and 3 endpoints)
     - -4.3, +4.6, +4.6 (FF)
     - 0 (r11)
     - 0
     - 75,679
     - 16,665
   * - `r13 <r13_rc_correlation.rst>`_
     - 8e6948b
     - analysis of r12's routed block: placement estimate against extraction, no flow stage
     - -42.1 estimated against -9.0 extracted (flow's wire RC), -62.5 with the new signal RC
     - -0.50 ns estimated against -0.025 ns extracted
     - not compared
     - r12's
     - r12's
     - 75,679
     - 16,665
   * - `r14 <r14_pair_ir.rst>`_
     - 8e6948b
     - ``bfw_pair`` only, on r12's block: grid with M9 fingers, GDS, `signoff` ir, grid and routing
     - r12's
     - r12's
     - r12's
     - 0 (pair)
     - 0 violations (detailed routing of the pair)
     - 75,679
     - 16,665
   * - `r15 <r15_views.rst>`_
     - 8e6948b
     - views of r12's block written again, ``check-views`` and ``check-flat`` on r12's pair
     - -8.9 flat (the block's own path in each copy)
     - r12's
     - +4.6 flat (FF)
     - r12's
     - r12's
     - 75,679
     - 16,665
   * - `r16 <r16_tree.rst>`_
     - 8e6948b
     - new clock tree, scan chains by leaf, enable trees by region; routed (0 violations), ECO round
       stopped at 4,849 routing violations, finished without it, `signoff` (not recorded)
     - -2.5 after the tree, -59.2 at global routing (its own estimate), -108.4 routed (SS, extracted)
     - -0.005 ns after the tree, -1.256 ns routed (51 endpoints)
     - +2.3 after the tree, -16.5 routed (FF)
     - 0
     - 0
     - 75,679
     - 16,665
   * - `r17 <r17_release.rst>`_
     - 8e6948b
     - release run of commit a40629d from a clean clone: a clock gate copy per leaf cluster, SRAM clock
       buffers; routed (0 violations), one ECO round of every net (0 violations), hand-off, pair from
       the hand-off files, `signoff` on both levels and the own checks
     - +0.4 after the tree, -42.4 at global routing (its own estimate), -111.6 routed before the ECO,
       -26.9 after it (SS, extracted)
     - -0.118 ns after the ECO (10 endpoints)
     - +10.0 after the tree, -11.1 after the ECO (FF)
     - 0
     - 0
     - 75,679
     - 16,665
   * - `r18 <r18_straps_gate_clusters.rst>`_
     - 8e6948b
     - clean clone of 8d3b141 (9f9a964 from the ECO on): SRAM straps in the floorplan's grid, gate
       copies clustered as registers; routed (0 violations); stopped in the ECO's detailed routing
       when the machine stopped; tree 447.9 ps insertion and 159.5 ps skew routed (extracted)
     - -8.2 after the tree, -29.3 at global routing (its own estimate), -168.8 routed before the ECO
       (SS, extracted)
     - not recorded
     - -32.9 at global routing, -34.7 routed before the ECO (FF)
     - 0
     - 0 before the ECO
     - 75,679
     - 16,665
   * - `r20 <r20_tree_by_region.rst>`_
     - 8e6948b
     - trials of the tree step on r19's placement, judged on the placement estimate and on global
       routing (not routed): taps by floorplan region, gate copies as register sinks, leaves split by
       load; tree 321.4 ps insertion and 27.3 ps skew (placement), 336.7 and 42.9 ps (global routing)
     - 0.0 after the tree
     - 0.0 after the tree
     - +5.4 after the tree (FF), 161 hold buffers
     - not routed
     - not routed
     - 75,679
     - 16,665
   * - `r19 <r19_release_attempt.rst>`_
     - 8e6948b
     - clean clone of aad7b40, as r18; the ECO's changed-net routing stopped on DRT-1231 and its
       fallback rerouted every net, leaving 2,161 violations (1,677 on clock nets); tree 381.3 ps
       insertion and 93.6 ps skew after the ECO (extracted); pair, signoff and checks stopped
     - as r18 up to the ECO
     - not recorded
     - as r18 up to the ECO
     - 0
     - 0 before the ECO, 2,161 after it
     - 75,679
     - 16,665
   * - `r21 <r21_release_attempt.rst>`_
     - 8e6948b
     - clean clone of 99005ab (tree by region), resumed twice by hand; the ECO's changed-net routing
       stopped on DRT-1231 twice and every net was routed again; tree 317.3 ps insertion and 43.5 ps
       skew routed and extracted (check-clock passes); signoff bfw FAIL (slack, electrical,
       crossings, record), pair: slack, electrical, grid and ir pass
     - -147.2 (signoff, SS)
     - -5.83 (signoff, SS)
     - +0.3 (signoff, every corner)
     - 0
     - 0 after the ECO
     - 75,679
     - 16,665
   * - `r22 <r22_early_read_clock.rst>`_
     - 8e6948b
     - trial of the tree step on r19's placement (not routed): the covariance read registers' gate
       copies on taps of their own, aimed 40 ps early; tree 358.7 ps insertion and 94.8 ps skew on
       global routing (check-clock-grt fails); not taken into the flow
     - -16.4 at global routing
     - not recorded
     - +10.0 at global routing (FF), 249 hold buffers at the tree
     - 0
     - not routed
     - 75,679
     - 16,665
   * - `r23 <r23_read_stage.rst>`_
     - ba53adb with runs/r23_read_stage.patch
     - two trials of an RTL change (not routed, not in main's RTL): the covariance bank mux moved into
       the read stage, a 128-bit word register per lane (r23a), and per-lane stage 2 controls (r23b);
       global routing stage, 3 threads
     - -6.8 (r23a), -34.5 (r23b) at global routing
     - not recorded
     - +10.0 at global routing (FF)
     - 0
     - not routed
     - 75,338 (r23a), 74,930 (r23b)
     - 16,667 (r23a), 16,630 (r23b)
   * - `r24 <r24_eco_wires_vt.rst>`_
     - 8e6948b
     - ``make signoff`` from a clean clone of e758f2b (the ECO routed along its kept guides, two
       rounds; the synchronizer pair kept in the scan reorder); resumed with dd25bf7 (threshold-voltage
       ECO stage) from the ECO's database
     - +4.7 (signoff, SS)
     - 0
     - +14.0 (signoff, FF)
     - 0
     - 0 after each ECO round
     - 75,671
     - 16,665
   * - r25
     - 8e6948b
     - ``make signoff`` from a clean clone of dd25bf7, stopped in the second ECO round's routing so
       that r24's sign-off could be repeated and landed in the session; every figure up to there
       equalled r24's (global routing's repair, detailed routing's first iteration, both ECO rounds'
       extraction and estimates, round 1's routing)
     - as r24, to the second ECO round
     - as r24
     - as r24
     - 0
     - as r24
     - 75,671
     - 16,665
   * - `r26 <r26_release.rst>`_
     - 8e6948b
     - ``make signoff`` from a clean clone of d7e9a15, uninterrupted (3 h 39 min on 12 threads):
       SIGNOFF PASS at ``bfw`` and ``bfw_pair``, every own check passing; every figure equal to r24's
       after its resume
     - +4.7 (signoff, SS)
     - 0
     - +14.0 (signoff, FF)
     - 0
     - 0 after each ECO round
     - 75,671
     - 16,665
   * - `r27 <r27_eco1.rst>`_
     - 8e6948b, and the ECO 1 patch
     - ``make final`` from a clean clone of 7d3c0e9 (release 1.1's flow, about 5 hours on 12 threads
       here), then, from 4e8e183 on that build, ``make signoff-eco1``: 18 register inputs rebuilt
       with 100 cells, 55 gates removed; routing in three attempts (two ``DRT-1231`` stops); SIGNOFF
       PASS at ``bfw_eco1`` and ``bfw_pair_eco1``
     - +5.1 (signoff, SS; release 1.1 on the same build +4.7)
     - 0
     - +14.0 (signoff, FF)
     - 0
     - 0
     - 75,238 (patched synthesis; placed: release 1.1's + 100 - 55)
     - 16,665 (release 1.1)
   * - `r28 <r28_clean.rst>`_
     - 8e6948b, and the ECO 1 patch
     - ``make signoff`` from a clean clone of 4e8e183: held, stopped and resumed during its release
       detailed routing; lost unfinished with its build folder
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 75,671
     - 16,665
   * - `r29 <r29_clean.rst>`_
     - 8e6948b, and the ECO 1 patch
     - ``make signoff`` from a clean clone of c9077a7 (new shift constraints): release 1.1's
       ``6_final.odb`` equal to r27's; SIGNOFF PASS at ``bfw`` and ``bfw_pair`` after the record's
       exception counts were renewed, every own check passing; then ECO 1 (routed database equal
       to r27's), SIGNOFF PASS at ``bfw_eco1`` and ``bfw_pair_eco1``, every own check passing
     - +4.7 (signoff, SS)
     - 0
     - +14.0 (signoff, FF)
     - 0
     - 0 after each ECO round
     - 75,671
     - 16,665
