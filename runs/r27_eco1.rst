r27: release 1.1 rebuilt, and ECO 1 (ID version 2) on its routed block, signed off
====================================================================================

r27 is ``make final FLOW_CORES=12`` from a clean clone of commit 7d3c0e9 (release 1.1's flow, RTL
8e6948b), started at 19:13 UTC in ``/work/r27`` with an empty build folder. The ECO stages were then
written in the project folder, tried on r27's placed and routed databases, and run in ``/work/r27``
on r27's ``6_final.odb`` after the clone was moved forward to the ECO's commits (the release stages'
stamps were all up to date, so nothing of release 1.1 ran again), in two sessions: the routing
stopped in the first, and ``make signoff-eco1`` ran from routing to its end in the second. This is
not the single clean run that the ECO's sign-off asks for: that run is r28 (``r28_clean.rst``),
started and not finished.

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

Release 1.1's sign-off on this build is in its own section below.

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

The picture (``eco/eco1/picture.py`` on r27's ``6_final.odb`` and the ECO's routed ``6_final.odb``;
first drawn from ``5_4_eco_legal.odb``, whose cells stand in the same places) shows the 100 added cells in red and the 55 removed ones in blue, at the north edge by ``u_regs``,
with the area of the change enlarged on the right. A few new cells sit further south-east, since each
starts between its inputs' drivers and its loads.

Routing
-------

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

The two registers are outside the cones that the ECO changed, and their scan inputs were routed in
release 1.1. A third attempt, first run by hand in the session of the release rebuild (``pins`` with
both failed logs, 187 nets, among them the clock leaf nets of the two registers), routed to 0
violations in 40 minutes with 587,205 um of wire (release 1.1: 586,093 um in r26):

::

    eco_route: 178 nets changed, 187 nets routed again (pins), wires of 87 destroyed
    violations by iteration: 568, 140, 152, 1, 1, 0
    eco_route: written .../5_4_eco.odb (pins)

``eco1-route`` now repeats the ``pins`` attempt with the ``DRT-1231`` lines of every failed attempt
joined in ``5_4_eco_route_failed.log``, up to five attempts, each in a fresh session from
``5_4_eco_legal.odb`` (commit 4e8e183). The likely cause of the stops is that an incremental run
works out pin access only for the cells on the nets that it was given, and later rips up a
neighbour's net to clear a violation, whose pins then have no access point; r19 and r21 stopped the
same way. The release flow's answer, every signal net routed again along its kept guide, would
change the routing that the ECO must keep.

Continued from the kept build
-----------------------------

In the next session the clone in ``/work/r27`` was moved forward to 4e8e183, with r27's build
folder as it was, and ``make signoff-eco1 FLOW_CORES=12 SIGNOFF_CORES="12 --record"`` ran from
02:30 UTC. Synthesis, cone and placement stamps were up to date, so the stages ran from routing on.
The make target made the three attempts on its own, each in about 40 minutes with other runs beside
it, with the same violation counts as above, and its ``5_4_eco.odb`` is byte for byte the hand-run
third attempt's (SHA-1 fdae5f18ca358ccb1000b8493c716a809a9ef3eb), so routing repeats exactly at 12
threads:

::

    5_4_eco_route        02:31 to 03:11   519, 132, DRT-1231 (base_im_q[36])
    5_4_eco_route_pins2  03:11 to 03:51   550, 140, DRT-1231 (acc_im_q[17])
    5_4_eco_route_pins3  03:51 to 04:32   568, 140, 152, 1, 1, 0

The final report, GDS (SHA-1 a1bfd7fe0e254a793bdc9309509481c42994b40d), the hand-off views, the
pair's flow from those views, both sign-offs and the own checks followed in the same target.

Sign-off of the ECO's block
---------------------------

``signoff run signoff/bfw_eco1.toml -j 12 --record`` inside ``make signoff-eco1``:

::

    SIGNOFF PASS bfw_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
             (placement: frozen.except allows the 55 removed gates)
    goals    cells_added 100 (at most 100), cells_removed 55 (60), cells_resized 0 (0),
             cells_moved 0 (0), nets_rerouted 315 (360)
    equiv    7852 of 7852 registers, 184 of 184 outputs, 792 of 792 macro inputs equal to the
             patched RTL's synthesis
    rtl      7900 of 7910 registers' next states proved equal to the patched RTL, the other 10
             (outside u_regs) on 64 random runs of 20,000 cycles; 184 of 184 outputs
    routing  0 violations, 0 opens, 0 shorts, 587,206 um; drc 0 on the 74 of 368 windows it draws
    ir       0.76 % worst (limit 1 %); power 107.96 mW on the bench workload at TT
    mutants  93.3 % of 30, 80.0 % of 20 in control; coverage 99.6 % lines, 98.6 % branches

The sign-off counts 315 nets as routed again, against the 187 whose wires the routing destroyed
or made: it also counts nets whose wires changed in the detailed router's repair around them.
``record`` is not applicable, since ``runs/signoff.csv`` had no ``bfw_eco1`` rows before this run;
the run wrote them.

Slack before and after
----------------------

From the sign-off's timing reports (``timing/func/CORNER/sta.tsv``, one slack per endpoint) of
release 1.1 on r27's build (``signoff/bfw.toml``, the run below) and of the ECO's sign-off above:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (r27 build)
     - ECO 1
   * - setup, SS
     - +4.725 ps
     - +5.062 ps
   * - setup, TT / FF
     - +121.8 / +165.4 ps
     - +122.0 / +166.2 ps
   * - hold, FF
     - +13.98 ps
     - +14.00 ps
   * - hold, TT / SS
     - +22.6 / +35.3 ps
     - +22.6 / +35.3 ps
   * - the 18 changed register inputs (D pins), setup at SS
     - +147.5 ps worst
     - +51.9 ps worst (``done_count_q[5]``)
   * - the 18 changed register inputs, setup at FF
     - +245.6 ps worst
     - +216.4 ps worst
   * - the 18 changed register inputs, hold at FF
     - +30.2 ps worst
     - +33.1 ps worst (``done_count_q[9]``)

The placement stage's estimates for the changed inputs at FF (+541.6 ps setup, +27.1 ps hold) were
well off these sign-off figures. The worst setup path is the same lane product register from ``u_seq.select_b[0]`` in both
(``gen_lane[1].u_lane.product_re_q[11]``), 0.34 ps better after the ECO. Endpoint by endpoint (17,111
setup and 17,107 hold endpoints, the same set in both):

- Setup at SS outside ``u_regs``: 4,902 endpoints read less slack, 469 of them by more than 1 ps,
  and the least slack left among those 469 is 53.9 ps. The largest losses (18 to 22 ps) are on paths
  from ``u_seq.state``, whose nets now drive the new job-done logic as well, and on scan inputs.
- Setup at SS in the lanes: 923 of 5,365 endpoints read less slack, 8 by more than 0.5 ps; the
  largest losses are 12.5 and 6.8 ps on the scan inputs of ``gen_lane[2].u_lane.acc_im_q[17]`` and
  ``acc_im_q[14]``, whose nets were routed again (752 ps of slack left), and the least slack left among
  the lane endpoints that lost is 19.9 ps. So lane paths did lose slack, by small amounts and only
  where the worst lane path is not.
- Hold at FF: outside ``u_regs``, two endpoints lost more than 1 ps (at most 1.4 ps, 18.4 ps left);
  in the lanes at most 0.9 ps (``gen_lane[2].u_lane.base_im_q``).

The hand-off's clock arrival (``build/eco1/handoff/bfw/work/arrival_*.txt`` against release 1.1's)
moved by at most 0.8 ps at the earliest and latest sink and 0.1 ps in the mean at each corner:
``clk`` SS 275.3 to 311.3 ps (release 1.1: 274.5 to 311.9), TT 210.4 to 238.5 (210.5 to 238.2),
FF 175.6 to 197.9 (174.9 to 198.5); the LEF is identical, and the two SDCs differ only in those
numbers.

Sign-off of the pair from the ECO's views
-----------------------------------------

``signoff run signoff/bfw_pair_eco1.toml -j 12 --record``, on the pair that ``eco1-pair`` built from
``build/eco1/handoff/bfw``:

::

    SIGNOFF PASS bfw_pair_eco1: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

    levels   build/signoff/bfw_eco1/report.json says PASS
    setup/func/SS  +51.6 ps (rst_n to u_west/rst_n); hold/func/FF +20.5 ps
    ir       1.37 % worst (limit 2 %); drc 0 on the 183 of 912 windows it draws; wire 7,675 um

Release 1.1's pair on the same build read +67.7 ps and +20.5 ps. The 16 ps of setup lost at the top
come from the block's view: ``bfw_ss.lib`` now asks ``rst_n`` to arrive 83.2 ps before ``clk``
(rising; 58.4 ps in release 1.1). A report of the ``rst_n`` paths on both sign-off databases
(OpenROAD, the sign-off's SS extraction and ``constraints/bfw_func.sdc``) shows why: the worst path
runs from ``rst_n`` through ``_103839_`` (AND3x1) and two placement buffers to the read data
registers, and that gate's delay rose from 64.7 to 84.2 ps, since the new cells of ``ack_rdata[1:0]``
load its net, which ``cone.py`` reused. ``rst_n`` to ``u_regs.ack_rdata[21]`` went from +52.9 to
+27.5 ps inside the block. Resizing that gate would remove the loss, but the ECO's goals allow no
resized cell, and it was not done.

Own checks
----------

``make eco1-checks`` inside ``make signoff-eco1`` passed (the target ended at 07:16 with status 0),
and every ``-misses`` target failed on its bad input as required:

::

    reset-x: PASS: control outputs known on 466 clk cycles after release      (patched RTL)
    check-vt: PASS: SLVT on 17.1% of cells, limit 35%
    check-clock: insertion 317.5 ps, limit 350; skew 45.8 ps, limit 80; PASS
    check-scan: PASS: 9 chains, 7852 flops, 11 loads each                     (6_final.odb of the ECO)
    pin-match: 72 pairs match, on M4, y 98.544 to 125.832 um; PASS
    compare-views: SS, TT, FF: 660 arcs, largest difference 0.9 ps, 0 beyond 10 ps; PASS
    flat-timing: SS setup 5.1 ps, FF hold 14.0 ps flat; PASS

Release 1.1's insertion and skew in r26 were 317.5 ps and 45.9 ps.

Release 1.1's sign-off on r27's build
-------------------------------------

``make signoff-release SIGNOFF_CORES=4`` (release 1.1's steps, unchanged: hand-off, the pair's flow,
both sign-offs, the own checks) ran on r27's build beside the ECO's routing, niced. Every own check
passed and every ``-misses`` target failed as required (check-model, check-floorplan, check-reset-x
466 cycles, check-vt 17.1%, check-clock, check-scan, pin match, compare-views, flat timing). The
block's sign-off failed on one item only: the ``routing`` check's detailed-routing rule run was
killed by the kernel's out-of-memory killer (``openroad exited with -9``; the kernel log names an
8 GB ``openroad.bin`` with ``oom_score_adj`` 1000, which the run had been given so that it, and not
the ECO's 30 GB routing, would be the one killed). The pair's sign-off then failed on ``levels``
alone, since it reads the block's report.

``signoff run signoff/bfw.toml -j 6`` was then run again on its own, from the same build:

::

    SIGNOFF PASS bfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing (18 of 18 figures equal to ``runs/signoff.csv``): setup +4.725 ps at SS, hold
+13.98 ps at FF, 586,093 um of wire, 107.96 mW, 75,671 cells from synthesis, the same figures as
r26. The pair's sign-off (``signoff run signoff/bfw_pair.toml -j 6``) was started again after it,
at 07:14, and was still in its ``drc`` check at 08:07, when this record was written.

Trials
------

The stages were first run on r27's ``3_place.odb`` and ``5_route.odb`` (placement only, no
routing). On the ``5_route`` trial, ``signoff run signoff/bfw_eco1.toml --only equiv,rtl,frozen``
gave equiv PASS (6 of 6, 154 s) and rtl PASS (7 of 7, 523 s; 10 of 24,666 compare points rest on
random cycles, none of them in ``u_regs``), and frozen failed only on the 55 removed gates, which are
now listed. Its figures: 100 cells added, 55 removed, 0 resized, 0 moved. The first placement took
each input's centre over every pin of its net, which spread the new cells along a high-fanout net
towards the lanes; taking the driver alone kept them by ``u_regs``.
