r02: pipelined lanes, write-back and normalizer
===============================================

Commit d08fea8 restructured the paths that r01 showed:

- the lanes form radix-4 Booth rows and compress them to carry-save form in the multiply stage,
  and add them to the 33-bit sums in the next;
- the covariance port adds its rounding constant together with the lane sum, and only shifts and
  saturates in the write-back stage;
- the normalizer takes seven cycles instead of six;
- chain and ingest registers load only with a valid beat, so synthesis keeps ``in_q``, ``mid_q``,
  ``out_q`` and the tap register apart;
- ``wt_ready`` reaches only the skid register of the weight output.

The full job went from 18,828 to 18,868 cycles and stays bit-exact (bench, twelve runs).

::

    wns max -203.4
    tns max -24086.3
      14   -203.4  gen_lane.u_lane.product_im_q -> gen_lane.u_lane.addend_im_q
      41   -158.0  gen_lane.u_lane.keep_q -> gen_lane.u_lane.acc_im_q
      11   -107.5  u_seq.reduce -> u_covport.value_im_q

(count of endpoints, worst slack in ps, start and end registers.) The remaining misses were carry
chains that ABC's speed script had mapped as long ``AO``/``OA`` chains: the 33-bit sum stage took
1,055 ps, against 707 ps for the same stage mapped by ORFS's area script in a run of the lane alone.

Synthesis gave 74,553 cells, 11,537 fewer than r01. The flow's settings had also changed since r01:
Yosys's Booth multipliers (``-booth``) and LVT with SLVT only, without RVT. So the two runs differ in
both RTL and settings, and the gain cannot be split between them.
