r01: trial synthesis and placement of the first RTL
===================================================

The first full RTL (commit 0242408, ``LANES`` = 4) was synthesized flat with ORFS's speed script for
ABC and LVT, RVT and SLVT cells, floorplanned by ``flow/floorplan.py`` at 52% utilization and placed globally.

Size
----

Synthesis gave 86,090 cells and 17,927 um2 (7,566 um2 of it the eight SRAMs), with 7,235
flip-flops. About 7,200 of the cells are the inverters that every ``DFFHQNx1`` needs, because the
kit's scan flip-flops have only an inverted output. One lane alone, synthesized with the same
libraries, has 7,867 cells, so the lanes are about 37% of the block.

.. list-table:: Estimated counts by ``LANES`` (from the share of one lane)
   :header-rows: 1

   * - ``LANES``
     - Cells after synthesis
     - Job cycles
   * - 3
     - about 78,200
     - about 22,800 (plan), over the limit of 20,000
   * - 4
     - 86,090 (measured)
     - 18,828 (bench)
   * - 5
     - about 94,000
     - no bank map for five lanes

Four lanes therefore land far above the 50,000 placed cells that the requirements expect. The
design was neither padded nor cut to move the figure.

Timing
------

::

    wns max -500.9
    tns max -361437.9
    gen_lane[2].u_lane.product_im_q[31]$_DFF_P_/D  868.7 1369.7 -500.9 (VIOLATED)

The worst paths were the lanes' multiply stage (operand select and four 16 x 16 products in one
cycle, -479 ps), the 33-bit sum stage (-500 ps, a carry chain of 30 ``MAJx2`` cells in series), the
covariance port's write-back (-452 ps), the accumulate stage (-436 ps) and the normalizer (-411 ps).
Synthesis had also merged ``u_chain.out_q`` into ingest's beat register and ``tap_q`` into
``mid_q``, because each was ``in_q`` delayed by the same number of cycles, which left the east
output flop inside ingest (-123 ps on ``chain_out_data``).

Fixes that followed: the RTL changes of r02 and the ABC script of r03.
