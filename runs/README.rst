Runs
====

One row per run of the flow, newest last. WNS and TNS are setup at SS (slow corner, 5% derates,
uncertainties, ideal clocks before the tree and propagated after it, placement parasitics); hold is the worst hold slack at
FF with ideal clocks, which means little before the tree. Cells and area are from synthesis
(standard cells and macros, before scan and repair buffers). Every figure rests on the typical-only
SRAM views with their 10% derate, so timing through the SRAMs is an estimate.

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
