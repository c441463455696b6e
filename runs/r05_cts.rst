r05: clock tree and repair after it
===================================

Run r04 continued through ``make cts``: the tree for the registers and clock gates, the SRAM clock
pins hung on the nearest register leaf, then the SDC read again at the mean arrival, setup and hold
repair at SS and FF with a 20 ps hold margin, and detailed placement. It took 49 minutes on four
threads. All figures use placement parasitics, not extraction, and are estimates.

::

    wns max -65.6
    tns max -9928.4
    worst slack min 19.7
    u_ahb.pending_addr[8]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  898.8  964.4  -65.6 (VIOLATED)
    cts__design__instance__count__hold_buffer: 8421

The flow's SDC leaves ``scan_en`` free and times it against ``clk`` with half the period as its
budget, so the worst paths are the scan enable's fan-out to every flip-flop, also into the ``hclk``
domain. With ``scan_en`` and ``test_mode`` held at 0 (the functional mode) the worst paths are:

::

    gen_lane[0].u_lane.addend_im_q[32]$_DFF_P_/D  1219.06 1249.07  -30.01 (VIOLATED)
    u_ahb.u_rst_sync.stage1_q$_DFF_P_/D             918.40  954.18  -35.77 (VIOLATED)

The second is ``rst_n`` into the slave's synchronizer, whose bound is the flow's own
``set_max_delay``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - placed cells
     - 75,107
     - 85,256
   * - standard-cell area (um2)
     - 9,709
     - 10,637
   * - utilization
     - 52.1%
     - 54.9%
   * - latest ``clk`` register clock pin (ps)
     - ideal
     - 350.7
   * - hold buffers
     - 40
     - 8,421

Findings for the next runs:

- Hold repair added 8,421 buffers, most of them on scan inputs (``SI``) between flip-flops that the
  chains join by location across different leaves of the tree. Stitching the chains after the tree,
  by leaf, should remove most of them.
- The latest register clock pin is 0.7 ps over the 350 ps insertion limit.
- ``report_clock_skew`` gives 215 ps for ``clk``, but it measures from a register (351 ps) to a clock
  gate's clock pin (164 ps), which is no register. Skew over the registers alone needs the project's
  own check.

.. image:: img/r05_cts.png
