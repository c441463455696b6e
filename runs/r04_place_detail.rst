r04: repair and detailed placement
==================================

Run r03 continued through ORFS's repair (``repair_design``, ``repair_timing`` at the slow and fast
corners with a 20 ps hold margin) and detailed placement, still with ideal clocks.

::

    wns max -0.8
    tns max -4.0
    worst slack min 0.1
    u_covport.gen_read[2].word_q[71]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  841.3  842.0   -0.8 (VIOLATED)

The only misses left are the scan enable's fan-out to the read registers of one bank (``scan_en``
has half the period as its input budget). Functional paths meet 941 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no taps, no fill)
     - 75,107
   * - taps
     - 4,719
   * - standard-cell area
     - 9,709 um2
   * - SRAM area
     - 7,725 um2
   * - core
     - 216.0 x 155.0 um (aspect 1.39)
   * - die
     - 220.3 x 159.3 um
   * - utilization (cells and SRAMs over the core)
     - 52.1%

.. image:: img/r04_place.png

Size by ``LANES``
-----------------

One lane of this RTL, synthesized alone with the flow's settings (Booth rows, ABC's area script,
LVT and SLVT), has 8,986 cells, 644 of them flip-flops, so the four lanes are about 48% of the
75,612 cells of r03. The estimates below add or take away one lane's share and nothing else.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells after synthesis
     - Placed cells
   * - 3
     - about 66,600 (estimate)
     - about 66,100 (estimate); misses 20,000 cycles
   * - 4
     - 75,612 (r03)
     - 75,107 (this run)
   * - 5
     - about 84,600 (estimate)
     - about 84,100 (estimate); no bank map

Placed cells are 75,107, about 25,100 (50%) above the requirements' 50,000. The clock tree, scan-chain
ordering after the tree, routing and every sign-off check are still to come.
