r22: the covariance read registers clocked early, judged at the tree step and on global routing
===============================================================================================

r22 is a trial of the tree step on r19's placed database (RTL 8e6948b), in a scratch copy of r20's
build folder, with the tree of r20 (commit 7b53006) and one change: the copies of the covariance
port's read gates (``u_covport.gen_read*``) aim 40 ps ahead of every other leaf. It ran on 3 threads
beside the release run r21 and was not routed. It is the third attempt on the setup misses of
class 2, after the wire RC correlation of r13 and the repair on global routing parasitics of r17.

Cause
-----

Every routed run has missed setup at SS on the same paths: from the read registers ``word_q``
(captured at the end of stage 1 beside their bank, down in the channels between the SRAM columns)
through the bank mux, the half select and the block scaling into the lanes' ``operand_q``. The
worst path of r20's placement on a fresh global routing of its database:

::

    launch  u_covport.gen_read[0].word_q[112]/CLK          322.9 ps (gate copy 295.7 ps)
    wire    place17618/Y -> _081703_/A                     33.1 fF, slew 225 ps, 74.0 ps
    logic   bank mux, XOR, shift, 17-bit increment          23 levels
    capture gen_lane[2].u_lane.operand_q[29]/CLK            280.7 ps (after 941 ps)
    slack                                                  -103.6 ps

The flow's own global routing stage, whose repair follows its incremental routes, left -28.4 ps on
11 endpoints of the same class. The read registers capture an SRAM read with about 550 ps of slack
(r17), so a launch 40 ps earlier costs nothing there.

Change
------

The copies of the read gates got taps of their own in each channel (``early_channelN``), and the
leaf balancing aimed their leaves 40 ps before the latest other leaf (``CLOCK_EARLY_GATES``,
``CLOCK_EARLY_ADVANCE``). A first version put the early taps at the centre of their sinks, deep in
the channels: the trunk's root then moved south of the SRAMs (y 69.7 um against 106.4), the latest
leaf's mean came to 354.0 ps against 324.5, and the version was stopped after the tree. The second
kept the early taps at the channel mouths and left early leaves that arrive late unpadded.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (tree by region)
     - r22 (early read registers)
   * - registers, placement: latest, skew (ps)
     - 321.4, 27.3
     - 327.0, 64.5 (earliest: ``gen_read[2].word_q[87]`` at 262.4)
   * - registers, global routing: latest, skew (ps)
     - 336.7, 42.9
     - 358.7 (``u_covport.result[136]``), 94.8
   * - ``make check-clock-grt``
     - PASS
     - FAIL (insertion and skew)
   * - hold buffers of the tree step
     - 161
     - 249
   * - setup at SS after the global routing stage's repair
     - -28.4 ps, 11 endpoints
     - -16.4 ps, 10 endpoints (``gen_lane[1].u_lane.operand_q[29]``)
   * - hold at FF after that repair
     - +10.0 ps
     - +10.0 ps (56 hold buffers)

The class gained 12 ps, not the 40 aimed at, and three more taps on the trunk
delayed the rest of the tree: on global routing the latest register came 22 ps later and the skew
limit was missed by 14.8 ps. The change is not in the flow. With 65 ps of spread between the early
read registers and the latest leaf, the 80 ps skew limit leaves no room for a useful skew large
enough to close the class, so the remaining fix is in the RTL (the covariance port's read path).

Not done: the early leaves' own arrivals on global routing were not read one by one, and the trial
was not routed in detail.
