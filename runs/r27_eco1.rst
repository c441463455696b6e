r27: release 1.1 rebuilt, and ECO 1 (ID version 2) on its routed block
========================================================================

r27 is ``make final FLOW_CORES=12`` from a clean clone of commit 7d3c0e9 (release 1.1's flow, RTL
8e6948b), started at 19:13 UTC in ``/work/r27`` with an empty build folder. The ECO stages were then
written in the project folder, tried on r27's placed and routed databases, and run in ``/work/r27``
on r27's ``6_final.odb`` after the clone was moved forward to the ECO's commits (the release stages'
stamps were all up to date, so nothing of release 1.1 ran again). This is not the single clean run
that the ECO's sign-off asks for: that run is still to be made.

Release 1.1 rebuilt
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (12 threads)
     - Result
   * - synthesis to global routing
     - 19:13 to 19:55
     - 75,671 cells from synthesis, as r26
   * - detailed routing
     - 4,956 s (82.6 min), 29.8 GB
     - 0 violations
   * - ECO rounds 1 and 2, ``eco-vt``, final
     - 21:25 to 00:14
     - round 1: 2,690 nets changed (as r26); ``eco-vt``: 132 cells to SLVT (120, 12 and 0 in three
       passes), as r26

The stages ran 2.4 times slower than r26's (detailed routing 82.6 min against 35.2 min) on this
machine, with 12 threads and nothing else running for most of the time. The flow's digest table
(``make elapsed``, first 20 hex digits of each stage's database) reads:

::

    3_3_place_gp     d1297a7de336fd1cde7b
    3_5_place_dp     2230806352ba44b6d679
    4_1_cts          191ff98495a2a2551dbb
    5_1_grt          6617f7d336566b10b4b8
    5_2_route        24bd2f9763dd954d6402
    5_3_fillcell     7f468fb07f48bac17703

r26's table was not kept in the repository, so these digests could not be compared with r26's here.
They are written down for the next clean run, with the SHA-1 of the final files:

::

    4d5d08cf3d4fc46279aca4348f416c4b3631d9e8  6_final.odb
    7115353c0153cc8afc27f38b585472072b2c14b9  6_final.gds

Release 1.1's ``signoff`` runs were not repeated on r27's build, so its figures were not compared with
r26's either.

ECO 1
-----

The change is in ``bfw_regs`` alone (``eco/eco1/rtl.patch``). Synthesis of the patched copy with
release 1.1's settings gave a netlist that differs throughout, since ABC restructures all of it, so a
structural comparison found 6,060 register, macro and port inputs whose cones differ, 140 of them in
``u_regs``. ``cone.py`` therefore proves the function instead. It writes the fan-in cones of u_regs'
300 register inputs from both netlists, cut at registers, macros and ports, and yosys's
``equiv_simple`` proves 282 of them equal. The 18 others are exactly the ones that the RTL changed:

::

    cone: 300 register inputs in u_regs, 282 proved unchanged, 18 rebuilt; 100 cells added
      rebuilt u_regs.ack_rdata[0], u_regs.ack_rdata[1], u_regs.done_count_q[0] to [15] (D pins)

With x-modelling on (``equiv_simple -undef``) 30 inputs came out unproven, among them ``alpha``,
``job_cfg`` and ``irq_enable`` bits that the change does not reach, so the proof is two-valued, as
the sign-off's equivalence is. Synthesis buffers are left out of the rebuilt cones, since the flow
removes them before placement.

``eco1.tcl`` then adds the 100 cells, moves the 18 D pins onto them and removes the gates that the
old cones leave without loads (55, all named in ``signoff/bfw_eco1.toml``). Each new cell starts
between its inputs' drivers and its output's loads, and detailed placement moves only the new
cells. ``rst_n`` is taken from the branch of its buffer tree nearest the changed registers, so the
new reset paths keep the tree's delay. Before routing, with release 1.1's extraction on every net
that kept its wires:

::

    eco1: 108952 fill cells taken out
    eco1: 100 cells added, 18 register inputs moved
    eco1: 55 cells removed as dead
    worst slack max 4.7
    worst slack min 14.0
    eco1: 108824 fill cells back in place, 128 under new cells
    eco1: written .../5_4_eco_legal.odb, 178 nets changed

The changed register inputs had setup slack of +541.6 ps and hold slack of +27.1 ps at FF, on these
estimates.

.. image:: img/r27_eco1.png

The picture (``eco/eco1/picture.py`` on r27's ``6_final.odb`` and the ECO's ``5_4_eco_legal.odb``)
shows the 100 added cells in red and the 55 removed ones in blue, at the north edge by ``u_regs``,
with the area of the change enlarged on the right. A few new cells sit further south-east, since each
starts between its inputs' drivers and its loads.

Routing stopped
---------------

``flow/eco_route.tcl`` (``ECO_REROUTE=changed``) destroyed the wires of the 78 old nets among the 178
and routed the 178 in detail. The router's first pass left 519 violations, its second 132, and 21 s
into the third it stopped on a pin of a cell that the ECO does not touch:

::

    eco_route: 178 nets changed, 178 nets routed again (changed), wires of 78 destroyed
    [INFO DRT-0199]   Number of violations = 519.
    [INFO DRT-0199]   Number of violations = 132.
    [ERROR DRT-1231] Pin gen_lane\[2\].u_lane.base_im_q\[36\]$_SDFF_PP0_/SI does not have access point

The second attempt (``ECO_REROUTE=pins``) also routed the five nets of that register again, from the
same legalized database. It left 550 violations after the first pass and stopped in the third on
another register of the same lane:

::

    eco_route: 178 nets changed, 183 nets routed again (pins), wires of 83 destroyed
    [INFO DRT-0199]   Number of violations = 550.
    [ERROR DRT-1231] Pin gen_lane\[2\].u_lane.acc_im_q\[17\]$_DFF_P_/SI does not have access point

Each attempt took 35 to 40 minutes here. The two registers are outside the cones that the ECO
changed, and their scan inputs were routed in release 1.1. A third attempt, outside the make target (``pins`` with
both failed logs as ``ECO_FAILED_LOG``, 187 nets, among them the clock leaf nets of the two
registers), routed to 0 violations in 40 minutes, 01:35 to 02:14, with 587,205 um of wire
(release 1.1: 586,093 um in r26):

::

    eco_route: 178 nets changed, 187 nets routed again (pins), wires of 87 destroyed
    violations by iteration: 568, 140, 152, 1, 1, 0
    eco_route: written .../5_4_eco.odb (pins)

The make target does not yet take more than one failed log, so ``make eco1`` still stops after its
second attempt. The likely cause is that an incremental run works out pin access only for the cells
on the nets that it was given, and later rips up a neighbour's net to clear a violation, whose pins
then have no access point. r19 and r21 stopped the same way. The release flow's answer, every signal
net routed again along its kept guide, would change the routing that the ECO must keep.

The final report, extraction, the ECO's sign-off, its hand-off views, the pair and the own checks on
the ECO's block have not run on the third attempt's database. The figures above are the ECO's placement and its estimates, the routing's own counts,
and the logic and layout checks of the trial below.

Trials
------

The stages were first run on r27's ``3_place.odb`` and ``5_route.odb`` (placement only, no
routing). On the ``5_route`` trial, ``signoff run signoff/bfw_eco1.toml --only equiv,rtl,frozen``
gave equiv PASS (6 of 6, 154 s) and rtl PASS (7 of 7, 523 s; 10 of 24,666 compare points rest on
random cycles, none of them in ``u_regs``), and frozen failed only on the 55 removed gates, which are
now listed. Its figures: 100 cells added, 55 removed, 0 resized, 0 moved. The first placement took
each input's centre over every pin of its net, which spread the new cells along a high-fanout net
towards the lanes; taking the driver alone kept them by ``u_regs``.
