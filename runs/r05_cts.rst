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
   * - latest ``clk`` register clock pin (ps, ``make check-clock``)
     - ideal
     - 378.3
   * - skew over ``clk`` registers (ps)
     - ideal
     - 60.6
   * - SRAM clock pins (ps)
     - ideal
     - 341.7 to 368.3
   * - port registers, worst distance from the mean arrival (ps)
     - ideal
     - 2.4 chain in, 5.4 chain out, 23.9 weight port, 1.4 AHB
   * - hold buffers
     - 40
     - 8,421

Findings for the next runs:

- Hold repair added 8,421 buffers, most of them on scan inputs (``SI``) between flip-flops that the
  chains join by location across different leaves of the tree. Stitching the chains after the tree,
  by leaf, should remove most of them.
- The project's own check (``scripts/check_clock.tcl``, no derates, placement parasitics) reads an
  insertion of 378.3 ps at ``gen_lane[2].u_lane.acc_im_q[35]``, over the limit of 350 ps; skew over
  the registers (60.6 ps) and the port registers' distance from the mean (at most 23.9 ps) meet
  their limits. ``report_clock_skew`` gives 215 ps, but it measures from a register to a clock
  gate's clock pin, which is no register.

.. image:: img/r05_cts.png
