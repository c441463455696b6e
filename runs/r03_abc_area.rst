r03: ORFS's area script for ABC
===============================

The same RTL as r02, synthesized with ``ABC_AREA = 1``. That script (``strash; dch; map -B 0.9``
and buffering) maps for delay on this design, and the carry chains of the lanes came out as
parallel prefix trees.

::

    wns max -31.3
    tns max -868.5
      49    -31.3  u_seq.select_b -> gen_lane.u_lane.product_re_q
      50    -30.0  u_seq.select_b -> gen_lane.u_lane.product_im_q
      16     -3.5  scan_en -> u_covport.gen_read.word_q

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS at global placement (ps)
     - -203.4
     - -31.3
   * - TNS (ns)
     - -24.1
     - -0.87
   * - cells after synthesis
     - 74,553
     - 75,612
   * - synthesis time (min)
     - about 10
     - about 5

Global placement is now within 5% of the period (-47 ps) before any repair. The worst paths left
are the lanes' multiply stage, whose operand select is driven by sequencer control flops.

.. image:: img/r03_place_gp.png

The picture gives each unit its own colour (lanes red, orange, yellow and lime; covariance port
green; snapshot register cyan; sequencer blue; normalizer purple; chain magenta; registers brown;
weight output dark red; unassigned logic grey; SRAMs dark grey). The snapshot buffers stand on the
west edge, the four covariance banks along the south edge, and the eigenvector and weight memories
on the east edge; the lanes spread over the channels between the banks, which each of them reads.

Not judged in this run: repair, the clock tree, hold, routing.
